I/O ECO: the east margin routed clean
=====================================

Runs ``e05`` to ``e09`` are the ECO (``eco/``) on the routed top of the
whole run of ``dd356fc`` (run ``t25``, with the slice of ``s15``), the base
of run ``e04``. On that base the ECO's detailed route had rested with 6,392
violations, sign-off found 7,589 routing markers and 202 shorts, all in the
east margin around the moved feed pins, and the moved feed outputs lost
setup (``runs/signoff/lcu_eco_e04_partial.txt``). Every run here used four
threads.

The cause
---------

The router's log of ``e04`` put its worst places at x = 337 to 344 um,
y = 315 to 325 um, each with "more nets than tracks", and 5,637 of its
6,370 reported violations lie between y = 310 and 330 um, where the channel
between slices 0 and 1 meets the margin, against 514 in the band of the
moved pins below, between y = 275 and 310 um.

The feed band interleaves the four slices: each slice's 256 feed nets end
on pins spread over the whole band, from y = 274.6 to 330.7 um after the
move. Each feed net runs from its slice pin (or the last buffer before
it), on the slices' east edge, to the pin's own buffer and on to the pin.
``e04`` moved a buffer by the pin's whole step where its input came from
the north. The buffers of the nets from slices 0 and 1 sat between their
driver and the old band, so that 80 um further north most of them stood
north of both their driver and their new pin: 352 feed nets carried 20 to
120 um of wire past their pin's height and back. Counted from the places
of drivers, buffers and pins, the feed nets' vertical wire grew from
103,400 um needed to 129,200, the surplus between y = 300 and 400 um.

Nets that cross a line across the margin (x 337.85 um to the edge), from
the routed DEFs, on the vertical layers M3, M5 and M7:

============ ========== ========== ========== ==========
y (um)       base       e04        e05        e09
============ ========== ========== ========== ==========
280.5        1,321      1,542      1,547      1,548
310.5        1,419      1,563      1,278      1,278
320.5        1,358      1,661      1,182      1,182
330.5        1,093      1,572      1,095      1,095
340.5        885        1,286      886        886
============ ========== ========== ========== ==========

At y = 320 um the first column of the margin beside the slices
(x = 340 to 344 um) held M7 wire on 96% of its tracks in ``e04`` and M3 on
77%, against 81% and 66% in the base and in ``e09``. The base keeps the
80 um above the old band free of pins, not of wires: the other nets that
run along the margin to the slices' east pins already used 50 to 90% of
its tracks there, by layer and column.

The changes
-----------

* Each feed pin's buffer stays where it lies between its driver and the
  pin's new place, and goes to the nearer end of that stretch where it
  lies outside it. No feed net then crosses a height twice. 493 buffers
  move, most of them those of slices 0 and 1 to the height of their pin.
* After the detailed route, the feed outputs' buffers and inverters, back
  to the first other driver, are repaired once more on the extraction of
  the routed round, with every other cell and net held, and the router
  wires what changed (``eco/eco_routed_repair.tcl``). On global routes the
  repair had misjudged the long feed nets.
* The moved cells for the frozen placement are listed from their places
  after legalization, against the base's places written out by the first
  stage. The first list named 25 buffers that legalization had put back on
  their rows, and sign-off's frozen check failed on them.
* The round runs in four stages, each saved: the move with its repair and
  global routes (``5_1_eco_place.odb``), the detailed route
  (``5_2_eco_route.odb``), the routed repair (``5_3_eco_repair.odb``) and
  the route of its changes (``5_eco.odb``).

Setting the base's own routing layers and layer adjustment for the
incremental global route changed nothing: run with and without them, the
global route and the router's count were the same, so the script leaves
them out.

Results
-------

Sign-off as partial runs of routing, LVS, slack, electrical, frozen and
equivalence (``runs/signoff/lcu_eco_e05_e09_partial.txt``), the cell count
from ``make check-eco-cells`` and flow timing from ``make eco-timing`` (the
final stage's extraction, setup at SS):

=================================== ============ ============ ============ ============
item                                base (t25)   e04          e05          e09
=================================== ============ ============ ============ ============
global route after the repair:      --           2,262 by     511 by       511 by
edges over the adjusted capacity                 2,529        578          578
router violations                   0            6,392        0            0
routing markers (sign-off)          0            7,589        0            0
LVS shorts (sign-off)               0            202          0            0
setup, feed outputs (sign-off)      -45.1 ps,    -91.2 ps,    -64.6 ps,    -51.4 ps,
                                    158 ends     404 ends     176 ends     181 ends
setup, func, SS (sign-off)          -66.0 ps,    -66.0 ps,    -66.0 ps,    -66.0 ps,
                                    677 ends     868 ends     1,081 ends   1,074 ends
                                    (own SDC)
feed outputs (flow timing)          -85.7 ps     -139.8 ps    -106.8 ps    -97.3 ps
cells added, removed, moved or      --           1,158        1,245        1,257
resized (at most 4%)                             (1.27%)      (1.36%)      (1.38%)
clock tree cells changed            --           0            0            0
frozen (sign-off)                   --           7 of 7       6 of 7 (25   7 of 7
                                                              names), then
                                                              7 of 7
=================================== ============ ============ ============ ============

The cells are counted against the base's 91,338; ``e05`` and ``e09`` add
138 repair buffers. In ``e05`` the detailed route ended clean in 43 s,
after 15,947 violations in its first iteration; in ``e09`` the two routes
took 34 and 19 s. The final stage extracted without a fault. In sign-off,
routing and LVS pass every check item and fail only on their pending rows
(``lcu_eco:routing``, ``lcu_eco:lvs``), under which nothing fails now.
Equivalence passes 6 of 6 items. Electrical keeps the base's ten scan
inputs over the slew limit and its unbuffered ``scan_out[3]`` (13 pins over
in ``e04``).

``make check-eco-budgets`` read 2,310 of 2,310 vector ports at 410 ps or
more in both modes on ``e09``.

The worst design path is still the base's (-66.0 ps). Timed in the flow
with the ECO's constraints on both, 308 register ends of ``e05`` miss setup
that met in the base, by up to 9.2 ps: their logic stands in the margin at
y = 280 to 290 um, inside the moved band, and the feed wires that now pass
it add 0.1 to 0.4 fF to its nets (a path of ``plan_beat[127]`` went from
+0.1 to -4.5 ps). The ECO holds those cells and nets as the base left
them. The base's own sign-off, under its own constraints, counts 677
failing ends, and ``e04`` 868.

The moved feed outputs still lose setup against the base: -51.4 ps over
181 ends in sign-off, against -45.1 ps over 158. Their worst paths run from
slice 3 to pins 80 um further north than before, and the extra wire is the
move's own.

Sign-off's memory
-----------------

The sign-off of ``e05`` in one run at four jobs peaked at 24 GB for its
own processes. The same run on ``e09`` was stopped by the machine's
out-of-memory killer after seven minutes, while other jobs ran on the
machine, and was made again in two parts: routing and LVS at one job
(peak 19.5 GB, 28 minutes) and the rest at two jobs (peak 9.3 GB,
11 minutes). The consoles name their folders relative to the work tree.

Tried for the feed outputs' slack and not kept
----------------------------------------------

Flow timing of the feed outputs, from runs that each routed clean:

=================================== ============ ============== ============
version                             worst        total, ends    cells
                                                                changed
=================================== ============ ============== ============
e05: buffer kept between driver     -106.8 ps    -22.5 ns, 700  1,245
and pin
e06: on stretches over 40 um the    -110.1 ps    -21.1 ns, 709  1,175
buffer in the middle
e07: the repair may move cells      -106.8 ps    as e05         1,245
e08: the repair at an area price    -115.0 ps    not timed      1,422
of 20
e09: e05 and a routed repair        -97.3 ps     -23.0 ns, 711  1,257
=================================== ============ ============== ============

In ``e06`` 996 buffers moved. Where a slice pin drives the buffer itself,
the longer net into the buffer loaded the slice's weak output, whose
clock-to-output grew by more than the shorter net to the pin saved. In
``e07`` the repair moved no cell. In ``e08`` the repair on global routes
added 308 buffers and resized 1,089 cells, and the extraction timed them
8 ps worse than ``e05``.

The ECO on the base of t26 (run e10)
------------------------------------

Run ``e10`` is the same script on the routed top of ``t26``
(``runs/top_closure.rst``), which became the base of the whole sign-off
runs. Its route ended with no violation, and the own checks read:

=================================== =========================================
check                               e10
=================================== =========================================
cells added, removed, moved or      1,003 of 84,371 (1.19%), at most 4%
resized (``check-eco-cells``)
clock tree cells                    413 in the base, none changed
vector port budgets                 2,310 of 2,310 at 410 ps or more in both
(``check-eco-budgets``)             modes
equivalence to the RTL              EQUIVALENT (``equiv-eco``)
bad inputs                          both counts and the budgets fail on them
=================================== =========================================

Slack at SS (ps), from ``make eco-timing`` on the final stages' extractions
with the vector paths at 410 ps, and from the sign-off runs:

=================== ============ ============ ================ ================
ports               flow, base   flow, ECO    sign-off, base   sign-off, ECO
=================== ============ ============ ================ ================
design              -61.6        -77.5        -62.8 (3,486)    -63.9 (3,689)
feed outputs        -52.9        -77.5        -8.3 (13)        -29.7 (47)
vector inputs       -45.4        -45.4
vector outputs      -11.1        -11.0
hold, design        +5.9         +5.9
=================== ============ ============ ================ ================

The flow's own timing reads the feed outputs about 45 ps worse than sign-off
does, in the base as in the ECO. The worst feed output in the ECO comes from
``u_slice_3``, whose wires to its pins grow by the move.

The ECO on the base of t32 (run e11, release 1.1)
-------------------------------------------------

The same script on the routed top of ``t32``, in the release 1.1 run
(``runs/signoff/release_1_1.rst``). Its route ended with no violation, and
the own checks read: 1,142 of 82,909 cells added, removed, moved or resized
(1.38%, at most 4%), the 413 clock tree cells unchanged, 2,310 of 2,310
vector port budgets at 410 ps in both modes, and the netlist equivalent to
the RTL. Sign-off at SS: setup -62.9 ps over 3,232 endpoints (the base:
-61.5 ps over 2,831), and the moved feed outputs -35.3 ps over 41 ends
(worst ``u_slice_3/arr_feed_data[135]`` to ``arr_feed_data[903]``; the
base: -4.1 ps over 7; in ``e10`` -29.7 ps over 47); hold +8.8 ps. The feed
outputs of ``u_slice_3`` lose more to the move than on ``t26``; no further
ECO change was tried in this session.
