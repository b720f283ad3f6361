Slice exchange inputs and port buffers after the pin change
============================================================

Once the vector pins moved to the bands beside the staging macro
(``runs/slice_pin_bands.rst``), the slice of the whole run of commit
``dd356fc`` (run ``s15``) missed setup at SS by 3.9 ps on three exchange
inputs, and its input ``wr_flush`` met logic with no buffer. Runs ``s16`` and
``s17`` close both on the routed slice, with the placement, the clock tree and
the LEF of ``s15`` unchanged.

Cause of the setup miss
-----------------------

An exchange input has 200 ps inside the slice, counted from the register
nearest the mean clock arrival. The sign-off path of ``xr_in[217]`` at SS
takes that reference register at 294.0 ps and the capturing register
``r7_data[217]`` at 254.5 ps. About 12 ps of the gap is the capturing
register's own place in the tree, and the rest is the 5% derates, which take
the reference late and the capturing register early. With 25 ps of
uncertainty and 32.8 ps of setup, about 103 ps are left for the path, which
took 107::

    0.6330    0.9270 ^ input external delay
    0.0197    0.9467 ^ xr_in[217] (in)
    0.0351    0.9819 ^ hold37962/Y (BUFx4_ASAP7_75t_L)
    0.0452    1.0270 ^ input9332/Y (BUFx2_ASAP7_75t_L)
    0.0066    1.0337 ^ r7_data[217]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
             -0.0039   slack (VIOLATED)

The pin lies on the slice's south edge, 122 um from its register, and the
port buffer is a BUFx2 that drives the last 53 um (10.8 fF, 72 ps of slew at
the register). The hold buffer ahead of it comes from the routed hold repair,
which met 232 hold misses at FF on the extracted wires (worst -7.1 ps, on
exchange inputs) with 1,243 hold buffers and 1,021 resized cells. On these
paths it put hold buffers on the port nets of ``xr_in[217]`` and
``xr_in[239]``, and sized the port buffer of ``xr_in[218]``, which the routed
setup repair had just made a BUFx6f, back to a BUFx2 in LVT. The hold repair
spends setup down to a few ps as its own session reads it (+0.1 to +2.9 ps on
these ends, against the routed setup margin of 10 ps), and sign-off reads
these ends up to 7 ps worse. Nothing after the hold repair gives setup back
but the trim of hold buffers, which keeps the buffers that hold needs.

The hold buffer is needed. At FF the minimum input delay is 0, and the
derates turn the other way, so the capturing register stands 18 ps after the
reference in the flow's timing. With 8 ps of uncertainty and 4.5 ps of hold
time the path needs about 30 ps at FF, and the port wire and the BUFx2 give
23 ps. The hold buffer adds 23 ps at FF and 35 to 41 ps at SS. Taking it out
leaves hold near -3.5 ps, so the trim of hold buffers keeps it.

Cause of the unbuffered input
-----------------------------

Timing-driven global placement puts a repair buffer (``rebuffer7419``) on the
net of ``wr_flush``. The port-buffer step leaves that port alone, since it
already drives a buffer, and the repair in the same step then joins an AND5
to the port's net, which the repair at the clock tree turns into an AND2.

Fix
---

``flow/stages/port_buffers.tcl`` runs after the routed hold repair and the
trim of hold buffers, in the session that has both corners:

* A logic load of an input's net gets a buffer of its own
  (``PORT_LOGIC_BUFFER``, a BUFx3 in SLVT) beside it. The port's other paths
  keep their buffer and their wire, so the port's timing stays. A BUFx4 in
  LVT took 79 ps at SS before the AND2 and moved the fall setup arc of
  ``wr_flush`` by 23 ps, so a fast cell is used.
* Every port buffer on an input path under the routed setup margin takes the
  first size of ``PORT_BUFFER_SIZES`` (BUFx3, BUFx4, BUFx4f, BUFx5, BUFx6f, in
  the buffer's own threshold voltage) that brings every end behind it to the
  margin, or else the best one, as long as every end keeps its hold 3 ps above
  the routed hold margin. A port buffer is the first buffer on the path that
  is not a hold buffer.

The router then wires the changed nets, with no violation left. Note that
the BUFx4 in LVT is slower than the BUFx3 at these loads. The sizes tried on
the three failing ends, as the hold repair's session reads them on the
routed wires (setup at SS and hold at FF, in ps):

==================== ============= ============= =============
port buffer          ``xr_in[217]`` ``xr_in[239]`` ``xr_in[218]``
==================== ============= ============= =============
BUFx2 (``s15``)      +2.9 / +19.7  +0.4 / +20.1  +0.1 / +16.6
BUFx3                +14.6 / +15.6 +13.4 / +15.6 +15.3 / +11.1
BUFx4                +10.8 / +19.2 +10.2 / +19.1 +11.9 / +14.5
BUFx4f               +19.9 / +13.9 +19.1 / +13.7 +22.0 / +8.9
BUFx6f               +26.5 / +11.9 +26.2 / +11.7 +29.9 / +6.5
==================== ============= ============= =============

The step resized 31 of the 33 port buffers on ends under the margin, most of
them from BUFx2 or BUFx4 to BUFx3. The last repair's log reads::

    port buffer: wr_flush buffered before 1 loads
    port buffer: input9332 from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L (setup 2.9 to 14.6 ps)
    port buffer: 31 of 33 port buffers on input paths under 10 ps of setup resized

Run ``s16`` put a BUFx4 in LVT in front of every load of ``wr_flush``. It
passed slack, electrical and routing as well, but its views moved the setup
arcs of ``wr_flush`` by up to 52 ps at SS (compared table entry by table
entry), so ``s17`` buffers only the logic.

Results
-------

Sign-off figures of the slice, from ``signoff run signoff/lcu_slice.toml``
(``s16`` with ``--only slack,electrical,routing``; consoles in
``runs/signoff/lcu_slice_s16_partial.txt`` and ``lcu_slice_s17.txt``):

======= ============ ============ ========================== ================
run     setup at SS  hold at FF   electrical                 wire length (um)
======= ============ ============ ========================== ================
s15     -3.9 ps      +3.9 ps      ``wr_flush`` unbuffered    725,564
s16     +3.6 ps      +3.9 ps      pass                       725,567
s17     +3.6 ps      +3.9 ps      pass                       725,566
======= ============ ============ ========================== ================

The whole run of ``s17`` passes 25 checks, among them LVS, DRC, routing,
equivalence and the bench. Slack and electrical fail only on their rows in
``signoff/pending``, which nothing fails under any more, and the record stays
open on the wire length::

    FAIL  electrical   13 of 14 items passed, 616 s
            fail pending/*: nothing fails under the pending row lcu_slice:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 617 s
            fail pending/*: nothing fails under the pending row lcu_slice:slack: remove the row
    OPEN  record       16 of 17 items passed, 0 s
            fail wire_length_um: 7.2557e+05, recorded as 6.9807e+05 (within 1.4e+04)
    SIGNOFF FAIL lcu_slice (not signed off): 25 passed; failed: slack, electrical; open: record

The worst setup end is now ``xr_in[175]`` (+3.6 ps), whose port buffer drives
a hold buffer beside it, so its size gains nothing. The flow's final stage
reads as before: setup -18.3 ps on the output ``mc_return[6]``, which the
sign-off budgets pass, and hold +5.9 ps.

The slice's views, written from the final stage by ``make abstract-slice``,
against those of ``s15``: the LEF is the same byte for byte, and the mean
clock arrivals are the same (259.0, 201.6 and 170.0 ps at SS, TT and FF).
The arcs were compared at clock and data slews of 10 and 40 ps and, for
outputs, at loads of 4 and 20 fF (negative is earlier or looser):

============================= ============ ============ ============
change in ps                  SS           TT           FF
============================= ============ ============ ============
output delay                  +0.8         +0.5         +0.4
input setup, resized ports    -15.5        -10.0        -7.4
input setup, other ports      +0.9         +0.3         +0.3
input hold, resized ports     +13.5        +8.3         +6.7
input hold, ``wr_flush``      -14.3        -10.4        -8.3
input capacitance (fF)        +0.65        +0.70        +0.77
============================= ============ ============ ============

Of the input pins, 31 change by more than 1 ps: 30 exchange inputs with a
resized buffer, and ``wr_flush``. Their hold arcs grow because the
faster buffer shortens the earliest path, within the slice's own hold margin.

Open
----

The slice is not signed off until the rows ``lcu_slice:slack`` and
``lcu_slice:electrical`` leave ``signoff/pending`` and the record is taken
again, which needs a run that passes otherwise, so no run was made with
``--record``. The wire length is 4% over the record since the pin change, and
this fix adds 2 um to it.

The top built on these views (run ``t28``, ``runs/top_closure.rst``) did not
route: its global route stopped with 4,362 overflowing tracks in the middle
channel. The whole run therefore keeps the slice of ``s15``, and the step is
left out of the flow unless ``PORT_BUFFER_STEP`` is 1.

Fewer resized ports (runs s18 and s19)
--------------------------------------

Since the top is sensitive to the slice's views, two runs resized only the
port buffers whose ends the port-buffer step reads under a selection
threshold, ``PORT_BUFFER_SELECT`` (ps), and brought those to the routed
setup margin as before. Both start from the routed slice of ``s15`` (its
stages up to the routed setup repair unchanged, eight threads), and each
was judged with ``signoff run signoff/lcu_slice.toml --only
slack,electrical,routing`` (consoles ``runs/signoff/lcu_slice_s18_partial.txt``
and ``lcu_slice_s19_partial.txt``). The views were written by ``make
abstract-slice`` and compared with those of ``s15`` table by table:

======= ========= ======== ============= ============ ========== ===========
run     select    ports    setup at SS   electrical   input pins LEF,
        (ps)      resized  (sign-off)                 over 1 ps  clock means
======= ========= ======== ============= ============ ========== ===========
s17     10        31       +3.6 ps       pass         31         same
s18     3         8        -3.9 ps (1)   pass         9          same
s19     5         15       +3.0 ps       pass         16         same
======= ========= ======== ============= ============ ========== ===========

In ``s18`` the port buffer of ``xr_in[217]`` read +3.0 ps in the step's
session and was left out, so its end still missed by 3.9 ps at sign-off, now
alone. In ``s19`` it was resized from BUFx2 to BUFx3 (+3.0 to +14.8 ps in
the step's session) and the slice's setup passes at +3.0 ps; both rows
``lcu_slice:slack`` and ``lcu_slice:electrical`` then have nothing under them.
The 16 changed pins of ``s19`` move by up to 25.6 ps at SS and 15.4 ps at FF.

The top built on each of these views from synthesis (runs ``t29`` and
``t30``, ``runs/top_closure.rst``) did not reproduce the route of ``t26``:
``t30``, on the views of the passing ``s19``, ended global routing with 937
overflowing tracks in the middle channel. So a smaller change to the views
did not make the top's route any more certain, and ``s19`` was not taken
into the whole run either. ``PORT_BUFFER_SELECT`` stays in the flow, unset
by default, for ``make final-slice PORT_BUFFER_STEP=1 PORT_BUFFER_SELECT=5``.

The port-buffer step in the flow (runs s20 and s20r)
----------------------------------------------------

Since the top is now placed on the slice's views from before the step and
takes the final views from its clock tree on (run ``t32``,
``runs/top_closure.rst``), the step is on by default with the selection of
``s19`` (``PORT_BUFFER_SELECT`` = 5 ps). From an empty build folder, commit
``b8d78df`` rebuilt the slice with the step: 15 port buffers resized and
``wr_flush`` buffered before its one load, as in ``s19``. The whole
sign-off run on it (``s20``, ``signoff run signoff/lcu_slice.toml -j 6``,
28 minutes) passed every check but three:

* slack and electrical failed only because their pending rows had nothing
  under them any more (``fail pending/*: nothing fails under the pending row
  lcu_slice:slack: remove the row``), with setup at SS +3.0 ps and hold
  +3.9 ps;
* record failed on four figures that the record had not held yet, those of
  the bench's ``paired_banks`` and ``split_pairs`` shapes; the wire length
  (725,560 um) was within the record's tolerance.

Figures of ``s20``: 39,509 synthesized cells, 60,767 placed, cell area
9,010 um2, wire length 725,560 um, power 96.0 mW, setup +3.0 ps, hold
+3.9 ps, 49,868 timed endpoints. The rows ``lcu_slice:slack`` and
``lcu_slice:electrical`` were then removed, and a second whole run on the
same build with ``--record`` (``s20r``) wrote the figures to
``runs/signoff.csv``.
