I/O ECO, trial on the first-pass top
====================================

Run ``e01`` is a trial of the ECO's scripts on the routed top of run ``t05``
with its slice views. That layout has 530,105 router violations and its
extraction has open and shorted nets, so its slack describes no real layout.
The figures below compare the ECO with the same layout before it and with
the same round run with a move of 0 um, which routes the same nets again in
place. None of them is a result of the ECO on a routable base.

Round
-----

The round moved all 1,027 feed pins by one amount, and the buffers of the
490 pins whose buffer input comes from the north with them::

    1027 pins and 490 port buffers moved 80.064 um north
    127 cells added or resized on the moved nets

The incremental global route of the 1,517 nets whose pins moved left an
overflow of 19,107, and the router ended with 620,392 violations after two
rounds, against 530,105 in the base.

The round took 6.4 to 9.5 minutes on 8 threads in four runs on the shared
machine, 5.3 to 7.9 of them in the router, and the final stage 20 seconds.
The router stopped on its own, within the top's 15-minute limit. DRT-1231
did not occur, so the script's second route after a pin without an access
point has not run.

The feed pins' buffers were handled three ways:

=============================== ============ ============ ===================
version                         cells moved  overflow     feed outputs, setup
=============================== ============ ============ ===================
pins alone, buffers in place    0            49,089       not timed
every buffer with its pin       1,027        13,299       -225.4 ps
only buffers fed from north     490          19,107       -170.0 ps
=============================== ============ ============ ===================

These three had no repair that changed a cell (see below).

With the buffers in place every feed net turned 80 um north from the old
band, and the global route of the moved nets overflowed nearly four times as
much. With every buffer moved, the nets from slices 2 and 3 grew by 80 um
ahead of their buffer, on nets that were already long. The worst, into the
buffer of ``arr_feed_data[782]``, reached 52 fF and 221 ps of slew. A buffer
fed from the south now stays, and the added length falls on its short net to
the pin.

The first runs moved each pin by its own layer's nearest track (80.016 um
on M4, 80 um on M6). Pins of the two layers that lay less than 16 nm apart
then changed places, and the sign-off's frozen pin order failed on 438
pins. Every pin now moves by the multiple of both pitches nearest 80 um.

Timing
------

Worst slack in ps from the flow's extraction, setup at SS and hold at FF:

===================== ============ ============ ===================
ports                 base (t05)   ECO          pins left in place
===================== ============ ============ ===================
design, setup         -648.9       -718.9       -718.6
design, hold          -21.3        -75.4        -17.7
feed outputs, setup   -77.3        -190.3       -56.5
feed outputs, hold    +49.2        +65.5        +38.8
vector inputs, setup  -310.3       -323.5       -323.3
vector inputs, hold   +10.6        -4.1         -9.1
vector outputs, setup -257.3       -256.6       -247.7
vector outputs, hold  +27.8        +52.7        +54.7
router violations     530,105      620,392      594,697
===================== ============ ============ ===================

On a layout that does not close, the router rips up and lays again wires far
from the moved nets: the frozen check counts 70,574 rerouted nets. That
moves slack everywhere, as the round without a move shows. The ECO's hold
misses lie on scan inputs of the sequencer's registers in the west column,
far from any moved net, and are the router's.

The loss on the feed outputs, 134 ps against the round without a move, is
the move's own. Without the repair the worst path ran from slice 3 to a
buffer that stayed, a BUFx2 that drives 40 fF, with 131 ps on the wire to
``arr_feed_data[786]``, since the faulty detailed route of its new net is far
longer than 80 um.

The repair of the moved nets first took the design to be out of reach by its
worst end (-822 ps at ``u_slice_0/wp_addr[51]``, on no moved net) and changed
nothing. Told to close the ends within reach (a setting in ``tools/``), it
resized 33 of the moved nets' buffers while they were held in place, which
gained 2.6 ps. Let free to move, as the round now has them, it resized 127
cells (0.11% more area) and legalized 74 of them up to a site or two aside,
and the feed outputs ended 20 ps worse than without a repair. The repair
judges the new nets on their global routes, where they are short, and the
router's detours on this base undo its choices. On a base that meets timing
the moved nets carry the only failing ends, but a repair that closes them has
not been seen.

The vector side needed no cell. The base already times it at 410 ps, so the
ECO's constraints change no path, and the vector ports moved by the router's
churn alone.

Cells and checks
----------------

======================================= =========================================
item                                    trial
======================================= =========================================
cells added, removed, moved or resized  607 of 140,642 (0.43%)
cells moved                             564: 490 feed pins' buffers, at most
                                        1 um from their new place, and 74
                                        resized cells legalized aside
cells resized                           127
cells added or removed                  0
clock tree cells                        393, none changed
frozen (sign-off, single item)          7 of 7 items pass, the 564 moved
                                        cells listed by the round
vector ports at 410 ps, func and shift  2,310 of 2,310
equivalence with the RTL                equivalent in under 30 s, the slices and
                                        staging macros as boxes
======================================= =========================================

Two early sign-off runs of copies of the configuration, with the vector
budget of the ECO's constraints lowered to 350 ps, showed which port entry
binds. The sdc check passed in mode func, where the locked 333 ps binds, and
failed in mode shift, where the ECO's own 410 ps entry binds::

    fail input_delay/shift: vec_in_tdata[0], ... and 1152 more: [0, 0.35] ns as written at SS (min at most 0, max at least 0.41)

The count and the budget check each failed on their doctored inputs: 7,604
cells (5.41%) and 22 clock cells on a copy with every twentieth cell and a
clock buffer moved by a site, and 1,155 vector ports at 333 ps.

The free band above the feed pins and the vector budget of 410 ps in the
base's constraints together kept the ECO to the feed pins, some of their own
buffers and the repair of their nets: no other pin moved, the pins kept their
order, no cell was added, and no vector path needed a change.

Not checked
-----------

The GDS was merged (40 s, 398 MB) with a slice GDS built from this tree for
the trial, since the t05 copy holds none. It was not checked by DRC or LVS.
The ECO's whole sign-off run was not made, since the base fails it
(``runs/top_first_route.rst``), and no single item but frozen was run on the
ECO's own configuration. The slack, routing and DRC of the ECO remain those
of a faulty base, and a repair of the moved nets that closes them is
unproven.
