Top placement from the data flow
================================

The first pass (run ``t05``) could not route: its global route ended with
42,600 overflowing tracks after the clock tree and repairs. The runs here
judge placement changes by a global route of the placed top alone
(``make route-check-top``), before the clock tree and without repair, with
ideal clocks and the routed estimates. Each run's congestion map
(``scripts/congestion_map.py``, overflow in 5 um squares, hottest red)
stands in ``runs/images``. All runs use the netlist of commit ``ed5e71a``;
``t07a`` to ``t07m`` take the slice's placed view with the read pass pins
moved, ``t07p`` and ``t07q`` the routed slice with the exchange pins spread.

Where the overflow was
----------------------

On the first pass the top's logic, about 74,000 placed cells, filled the
west column and both mouths of every channel, while the east margin and the
bands stayed nearly empty. Checked again by the same global route, ``t05``
reads 50,308 overflowing tracks, with the worst squares at the west mouths of
channels 0/1 and 2/3, at their east ends and along the east half of the
middle channel (``t05_congestion.png``)::

    [INFO GRT-9011] Tightest area (305.5, 324.9) (307.8, 327.2) um: 363% of
    what detailed routing can fill; 9.8% of the die is above 100%.

Three causes stood out. The slice took its read pass records (300 pins)
at the west end of its north edge, beside the write pass records, so about
650 nets a slice entered each channel from the west. The exchange selects
(640 registers) were placed anywhere along the middle channel, far from the
byte-lane multiplexers that they steer, so their nets ran the channel's
length. And the exchange pins of each block lane were packed into 39 um at
the bank pair's channel, so that the multiplexers of four destinations for
272 pins sat in about 460 um2.

Runs
----

====== ========================================================== ========== ========== ==========
run    change                                                     overflow   WNS (ps)   TNS (ns)
====== ========================================================== ========== ========== ==========
t05    first pass, checked again                                  50,308     -439.2     -31.6
t07a   read pass pins on the slice's east edge                    19,905     -211.8     -4.8
t07b   t07a, placement density 0.5 for 0.65                       23,207     -261.2     -73.4
t07c   t07b, read-side registers laid out in the east margin      297,160    -393.1     -1,197
t07d   t07a, read side in the east margin, descriptor queue in
       the north band, exchange selects under their pins          213,123    -269.8     -207.3
t07e   t07a, exchange selects under their pins                    14,670     -109.5     -4.0
t07f   t07e, descriptor queue in the north band                   14,072     -145.7     -12.0
t07g   t07f, handshake registers 20 um into the west column       10,962     -162.2     -7.8
t07h   t07g, descriptor queue over the whole band                 19,868     -276.3     -22.4
t07i   t07e, handshake registers 20 um into the west column       11,027     -52.4      -3.7
t07j   t07i, soft blockages over 40 um at the channels' mouths    12,113     -157.5     -8.3
t07k   t07i, mouths of 25 um                                      14,259     -100.6     -126.5
t07l   t07j, exchange selects in the channel their destination
       faces                                                      23,817     -442.1     -255.4
t07m   t07i, the same                                             41,062     -344.9     -271.9
t07p   t07i, exchange pins spread over the slice's width          7,518      -198.4     -19.7
t07q   t07p, mouths of 40 um                                      5,367      -55.9      -2.7
====== ========================================================== ========== ========== ==========

What each change did
--------------------

Read pass pins. The read planner and issue work toward the array, so the
slice now takes its read pass records on its east edge, above and below the
array share, on M4 at two tracks. Their nets leave the channels, and the
overflow fell by 60% (``t07a``).

Read side in the east margin. Laying the read planner's and issue's 2,905
registers out in the east margin, with their logic gathered around them,
made things far worse (``t07c``, ``t07d``). The margin is 30 um wide and
already carries the 2,048 array port buffers and the feed pins' band, and
the planner's inputs come from the descriptor queue and the sequencer in the
west. The pins on the east edge take the read records east without it, so
the read side is left to the placer.

Exchange selects. Each select register is placed, ahead of global placement,
in the middle channel at the mean x of the slice pins in its fan-out, and
freed afterwards. The multiplexers then gather under their pins, and only
the select inputs run along the channel (``t07e``, ``t07e_congestion.png``).
Spreading the exchange over three channels, each destination's
multiplexers in the channel that its exchange edge faces, doubled the
overflow (``t07l``, ``t07m``), since every source then has to reach three
channels over the slices.

Handshake registers. They had been held at the west end of the middle
channel, where the exchange selects' inputs enter. Twenty microns further
west, between the staging macros of slices 1 and 2 and beside the handshake
pins, they leave the channel's mouth free (``t07i``, ``t07i_congestion.png``).

Descriptor queue in the north band. It cleared the mouth of channel 0/1 but
filled the band itself (``t07f``, ``t07g``, ``t07h``), so it is left to the
placer.

Exchange pins. The slice now spreads each block lane's 272 exchange pins over
a quarter of its width, at five tracks, instead of 39 um at its bank pair.
The slice still routes with no violation. The multiplexers of a lane then
have 70 um of channel (``t07p``).

Channel mouths. A soft placement blockage over the first 40 um of each
channel, from the gap west of the slices, keeps the placer's cells out of
the stretch where the west column's routes enter (``t07q``,
``t07q_congestion.png``). A 25 um mouth did less (``t07k``).

The density of 0.5 spread the logic and lengthened its wires (``t07b``).

Full pass on t07i
-----------------

Run ``t08`` took the ``t07i`` placement through the clock tree, global route
with repair, and a detailed route limited to 15 minutes, on the routed
slice with the read pass pins moved. Global routing after the tree read
11,038 overflowing tracks, and repair on the routed estimates inserted
34,053 buffers and removed 14,255. The detailed route stopped with 177,570
violations (530,105 in ``t05``). After the repairs the flow read -173.6 ps
of setup and -25.3 ps of hold at global route.

Full pass on t07q with the stream-rate RTL
------------------------------------------

Run ``t09`` took the ``t07q`` placement of the RTL with the stream-rate work
(commit ``307aa29``, about 6,400 more top cells in synthesis) through the
tree, global route and a 15-minute detailed route, with the layout tool's
crosstalk buffering off (it had inserted 34,053 buffers in ``t08``). Its
first detailed route stopped on the mirrored slices' feed pins, which lay
off the top's M6 tracks (``runs/slice_pins_and_queue.rst``); with the
mirrored slices' M4 pins on tracks and the feed pins moved to M4 it ran.
Global routing after the tree read 16,770 overflowing tracks, most of them
along the middle channel (``t09_congestion.png``), and the detailed route
stopped at its limit with 22,635 violations. Repair on the routed estimates
inserted only 262 buffers. Setup after that repair read -501.7 ps, on the
write issue's pass queue refill (from the sequencer's read_open through
about 20 repeaters on detoured routes), on the read issue's credit input
and on the feed last flag.

Full pass on the moved slice pins
---------------------------------

Run ``t10`` is ``t09`` on the slice of run ``s08``: feed pins on M4, each
block lane's exchange pins spread over a quarter of the edge east of the
first bank, and the output queue at its pins. Global routing after the tree
read 109 overflowing tracks (16,770 in ``t09``), all in the middle channel
near (200, 215) um (``t10_congestion.png``). The detailed route was down
to 4,665 violations after ten iterations, and its 15-minute limit stopped
it inside the eleventh with 8,929::

    [INFO GRT-9011] Tightest area (197.2, 210.9) (199.5, 213.2) um: 122% of
    what detailed routing can fill; 3.0% of the die is above 100%.

Setup after repair on the routed estimates read -110.2 ps, on the corner
turn issue's row counters and the merge credits' lane-full flags, and the
flow read -52.8 ps and +0.3 ps of hold on the extraction of the unfinished
route. The spread exchange pins give the multiplexers of each block lane
55 um of channel instead of 39, which is where the overflow of ``t09`` sat.
The top's detailed routes now get 40 minutes.

Clock gates at the top and the slice's derived input delays
------------------------------------------------------------

The RTL of the reset bypass and the scan net names (``runs/top_reset_bypass.rst``)
came with two changes that reach the layout: the top's synthesis now reads
the layout SDC, so it gates 370 of the top's clocks, and the slice's minimum
input delays were derived from the launching registers
(``runs/slice_input_floors.rst``), which gives 0 for every input but the
staging read data. Runs ``t11`` and ``t12`` differ only in the top's clock
gates.

====== ======================== ============ =========== ============ ==========
run    top clock gates          setup, tree  hold, tree  overflow     setup, GR
====== ======================== ============ =========== ============ ==========
t10    none, old input delays   -151.7       -53.3       109          -110.2
t11    370                      -255.5       -62.7       2,399        -271.5
t12    none                     -92.3        -58.8       1,947        -326.5
====== ======================== ============ =========== ============ ==========

Setup after the tree is the flow's before hold repair, and setup at global
route after repair on the routed estimates. Two more runs without gates
changed one thing each against ``t12``: ``t13`` spread the slice's exchange
pins over its whole south edge (4,978 overflowing tracks, -210.8 ps at global
route, the slice itself at -0.4 ps), and ``t14`` took back the derived input
delays (1,621 tracks, -248.5 ps, worst on the read issue's plan stage). The
spread east of the first bank is kept, as are the derived delays, whose cost
to the top is about 80 ps here and is listed as open. With the gates, the worst ends
after the tree and at global route are the gates' enables (-258.8 ps on
``clockgate$_63/ENA``), since each gate takes its clock a level ahead of its
registers, and the tree grew from 304 to 1,318 buffers. Without them the
worst ends are the exchange inputs of slices 0 and 3 (-326.5 ps on
``u_slice_0/xr_in[206]``), whose routes cross a slice on M7 and whose
slice-side setup grew with the hold buffers that the zero minimum delays
put on those inputs (``t14``). ``t11``'s detailed route stood at 20,914 violations
after 25 minutes when it was stopped.

Final RTL
---------

Run ``t15`` is the first pass of the RTL with pixel and read-side
transposes (commit ``9124835``). The slice grew to a 286.4 um core at 47%,
and the die to 371.25 by 445.50 um. Global routing after the tree read 1,228
overflowing tracks, setup after repair on the routed estimates -289.7 ps
(on the exchange inputs of slice 0 and the sequencer's read_open), and the
detailed route had come down to 7,348 violations after 13 minutes when it
was stopped, because the slice it was built on was then repaired again for
setup (its sign-off run had found -3.0 ps inside the slice).

Hold chains at the staging macros
---------------------------------

Run ``t16`` is ``t15`` built anew from an empty folder (commit ``6b20de0``,
on the slice with the reachable-end repair). The congestion report of its
global route after the tree reads 5,116 overflowing tracks, and setup after
repair on the routed estimates -195.8 ps (``t16_congestion.png``). The
overflow no longer sits in the channels: it lines the 3 um gap between each
staging macro and its slice, at x = 48 um, with the worst squares there::

    [WARNING GRT-9012] 7% of the die asks for more than detailed routing can
    fill, up to 147% near (49.0, 383.0) um.

The top held 16,126 hold buffers after global routing, against 4,929 after
the tree, and 7,702 of them stood in the macro column. Tracing each chain to
the pin that it feeds gave 1,010 chains on the staging macros' write data
(``wd_in``), 937 on scan inputs of top registers, 626 on output ports and
about 1,500 on other inputs of top registers. The write data chains are
new at global routing. With the routed estimates at FF the slice's clock pin
took the clock at 169.5 ps, five levels down, and the staging macro at
433.6 ps, twelve levels down, while the slice's own registers take it about
143 ps after their pin. The macro thus latched 120 ps after the registers
that drive its write data, and ``wd_in[135]`` missed hold by 27.5 ps before
repair::

    u_slice_1/core_clk          169.5
    u_slice_1/stage_wd[135]     445.5   (the slice's view, clock to output)
    u_stage_1.u_macro/clk       433.6   (+50.0 hold, -18.3 CRPR, +8.0)
    slack                       -27.5

After the tree, on placement estimates, the same pin met hold by 33.6 ps:
the deep branch to the macro grew 93 ps from the placement estimates to the
global routes, and the slice pin's short branch 28 ps. The repair then put
six buffers on this pin's chain (82 ps of hold left at the end of the
stage) and chains on 1,010 of the 1,024 write data pins, in rows that had
no room (RSZ-9481: 2,277 fixes of hold in packed rows).

The same gap between the slice's registers and the top's, about 130 ps at
FF on the routed estimates (``u_slice_3/core_clk`` with its insertion at
308.6 ps against top registers up to 439.0 ps), lies behind the other
chains: the top's registers that slice outputs reach take their clock late.
The tree builder balances the top's registers to the slice's pin plus the
longest path of its timing view (``max_clock_tree_path``, 254 to 285 ps at
SS), not the mean of its registers (251 ps), and the branches that delay
the top's registers are the ones that global routing stretches.

Run ``t17`` hangs each staging macro on the tree three levels above the
register leaves instead of one. The fakeram's clock to output is 218 ps at
every corner, so the slice's staging read data still come after its
derived floor of 161 ps from the registers' mean, and the write inputs
had 512 ps of setup slack.

====== ======================================= ========== ============ ============ ==========
run    change                                  overflow   setup, GR    hold buffers macro col.
====== ======================================= ========== ============ ============ ==========
t16    built anew (macros one level up)        5,116      -195.8       16,126       7,702
t17    macros three levels up                  1,542      -151.8       10,413       2,992
====== ======================================= ========== ============ ============ ==========

The overflow left in ``t17`` gathers in the middle channel near (208, 225) um
(``t17_congestion.png``). Measured on its global routes, the top's
registers still took the clock 42 to 71 ps after the slices' registers at
SS and 31 to 64 ps at FF, a slice at a time. Run ``t18`` adds the balance
stage (``flow/lcu/balance.tcl``): on the ``t17`` tree it chose one or two
delay buffers a slice and left gaps of -24 to -3 ps at SS and 5 to 13 ps
at FF.

Run ``t18`` is ``t17`` with the balance stage, on the slice of the whole
sign-off run ``s10`` (commit ``d7ba68d``). Its tree came out closer than
``t17``'s: before the stage the top's registers took the clock 8 to 36 ps
after the slices' at SS and 5 to 35 ps at FF; one delay buffer on slices 0,
1 and 2 left -7 to 8 ps at SS and 5 to 18 ps at FF. Global routing after
the stage read 1,606 overflowing tracks, most of them in the middle channel
near (208, 222) um (``t18_congestion.png``), and the top held 8,847 hold
buffers. Setup after repair on the routed estimates read -206.0 ps, worst
on the write exchange input ``u_slice_3/xw_in[228]``, then the read
exchange inputs of slices 0 and 3 (-150.6 and -128.6 ps), a write pass
address into slice 0 and the read address generator's increments: the far
slices' exchange routes from the middle channel and the address arithmetic
set the top's clock, not the tree. ``t18`` goes on to the detailed route
and the final stage as the base of the whole sign-off runs.

The detailed route of ``t18`` stopped at its 40-minute limit after five
iterations with 13,647 violations (18,357, 17,821, 16,259 and 13,647 after
iterations 3 to 5). 8,504 of them lie between x = 50 and 60 um, 8,082 at
x = 50.4 um alone, just inside the slices' west edge (50.35 um), on M6 (4,334),
M7 (2,999) and V6 (1,381): end-of-line keep-outs and spacing on M7, shorts
and spacing on M6, cut spacing and cut shorts on V6. The nets there are the
slices' vector data and keep pins (``vec_in_data``, ``vec_in_keep``,
``vec_out_data``), 544 a slice, which stand on M6 at two tracks' pitch along
the west edge, most of them within the rows of the staging macro beside it.
West of the edge the macros block M1 to M4, so these nets reach their pins
on M6 across the macro or drop onto them from M7, and at two tracks' pitch
neighbouring drops break the V6 and M7 rules. The final stage's own
extraction of this layout, which keeps the router's faults, reads -111.3 ps
of setup (TNS -151.2 ns) and -0.3 ps of hold; without repair after routing
(the first pass goes on with its overflow) the repairs of the tree and
global route stages are all that stand.

Run ``t19`` took the placed and balanced ``t18`` (its ``4_2_balance.odb``)
with an M7 routing blockage from 3 um west to 1 um east of each slice's
west edge, over the slice's height, so that the vector nets would enter
their M6 pins from the west. Global routing read 1,759 overflowing tracks
and -226.9 ps of setup, but the detailed route went the wrong way: 49,200,
74,054, 65,864 and 56,756 violations after iterations 0 to 3, against
45,474, 32,038 and 18,534 in ``t18``, with 14,147 M7 shorts and 492 M7 opens
in the last. The blockage took the tracks that the router needed to leave
the pin column upward, and the run was stopped after 24 minutes.

The first-pass mode (``ALLOW_CONGESTION``) also leaves out the routed
repairs. The change to try next spreads the vector pins over M4 and M6 outside
the staging macro's rows, at three tracks or more, which is a change of
the slice and needs its whole sign-off again.

Open
----

Runs ``t07a`` to ``t07q`` are placements of the netlist before the closing
RTL work, judged without the tree. ``t10`` routes globally with 109
overflowing tracks after the tree, and its detailed route had not ended.
