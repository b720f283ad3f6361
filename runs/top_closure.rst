Top closure after the whole run of dd356fc
==========================================

The whole run's top (``t25``) routed clean but failed electrical on one
scan net and one port, and the command's timing audit, which judges the
clocks, SDC, constrained and exceptions checks, stopped at its time-out.
Run ``t26`` restarts the top from its global placement on the slice of
``s15``, with the two electrical fixes below. Run ``t27`` tried a register
move for setup and was stopped.

Electrical (run t26)
--------------------

The ten pins over the slew limit in ``t25`` were the loads of one net,
``net19560``, driven by a BUFx12f in the east margin (341.8, 219.5) um to a
scan input and nine gates in the middle channel at x 254 to 282 um. Its
detailed route took 297 um of wire round the crowded middle channel, so the
slew at the far end reached 444 ps against 320. The repair after global
routing had sized the net on a much shorter estimate, and the routed repairs
only fixed setup and hold. The routed setup repair now starts with a repair
of slew and load on the extracted wires (``ROUTED_REPAIR_DESIGN``), which in
``t26`` found five slew violations and fixed them with five resized cells and
eight buffers.

``scan_out[3]`` met logic without a buffer because the scan stitch joins each
chain's end to its last flop's output net, and that flop (here
``u_wr_gen.u_loop.counter[3][1]``) also drives logic. The top's ports are
buffered before the stitch, so the stitch now puts a port buffer of its own
between each chain's last flop and its ``scan_out`` port. Chains 0 to 2 had
been buffered by chance, by hold and timing repair buffers.

Clock balance (run t26)
-----------------------

The balance stage measures on global routes the gap between the top
registers' mean arrival and each slice's, and puts up to eight delay buffers
ahead of each slice's clock pin. In ``t25`` it chose one buffer a slice, which
adds 33 to 62 ps at SS, and after routing the slices' registers came 49 ps
after the top's at SS (20 ps at FF), which put the top's port registers up to
56.5 ps from the clock's mean and the flat skew at 149.2 ps. In ``t26`` the
gaps before the stage were 9 to 21 ps at both corners, a buffer would have
overshot, and it chose none. The routed result, from ``make check-clocks`` on
the flat levels (mean arrival at SS 438.0 ps for core_clk):

============================= ===================== =====================
figure                        t25 (SS / FF)         t26 (SS / FF)
============================= ===================== =====================
top registers, mean offset    -41.0 / -17.7 ps      -8.4 / -2.0 ps
port registers, worst offset  56.5 / 30.1 ps        20.4 / 14.5 ps
core_clk skew, flat           149.2 / 82.8 ps       93.3 / 65.0 ps
slice clock pins, spread      16.9 / 9.0 ps         2.9 / 3.7 ps
core_clk insertion            553.3 ps (SS)         487.4 / 335.4 ps
============================= ===================== =====================

Every clock target of the plan is met in ``t26``. The gap between the global
route's estimate and the routed clock is still 20 to 30 ps, so the stage's
choice depends on where the gaps start; a finer delay step than one buffer
(33 to 68 ps at SS) was not tried.

Sign-off on t26
---------------

``signoff run signoff/lcu.toml --only slack,electrical,routing,structure``::

    PASS  structure    7 of 7 items passed
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row lcu:electrical: remove the row
    OPEN  slack        40 of 42 items passed
            fail setup/func/SS: -0.062819 ns (at least 0), arr_drain_valid to
              u_sequencer.u_transpose_issue.ct_place[1]$_DFF_P_/D; 3486 of 31712 endpoints miss, by 42.63 ns in all
            fail output_setup/func/SS: -0.008293 ns (at least 0), u_slice_0/arr_feed_data[139] to
              arr_feed_data[139]; 13 of 2229 endpoints miss, by 0.06789 ns in all
    PASS  routing      5 of 5 items passed

The earlier slice clock shortened the slices' launch paths: the feed outputs
went from -45.1 ps (158 ends) to -8.3 ps (13 ends), and the credit return
``mc_return`` from -66.0 to -21.2 ps. The top's launches into the slices lost
what the slices gained (``wp_addr`` of ``u_slice_0`` from -34.9 to -56.9 ps).
The number of failing endpoints rose from 677 to 3,486, most of them in the
write issue's planning registers (``entry``, ``map_beat``, ``pass``,
``plan_beat``) at up to -31 ps, all launched by the read issue's lane map
``u_read_issue.map_lanes``.

Setup: the read issue's lane map (run t27)
------------------------------------------

64 bits of ``u_read_issue.map_lanes`` feed the write issue's planning as well
as the read issue: each drives 3,721 endpoints whose mean place is
(38.2, 195.2) um, in the west column, while the register stands at
(351, 295) um in the east margin beside the read generator. Its input path
had 29.5 ps to spare and its output paths -31 ps. Run ``t27`` moved each such
register a fifth of the way toward its endpoints after global placement
(``REACH_REGISTERS``), which put the 64 far bits in the north channel at
x 287 to 289 um. The move did not shorten the long wire, which lies in the
middle of the logic cone (ten inverters of a repeater chain between
``_104589_`` and ``_104683_``), not at the register, and the placement around
the held registers was worse:

===================== ============ ============ ============== ============
run                   placement    global route global route   detailed
                      setup (ps)   setup (ps)   overflow       route
===================== ============ ============ ============== ============
t26                   -49.2        -191.0       136            0
t27 (lane map moved)  -127.6       -563.1       1,358          (stopped)
===================== ============ ============ ============== ============

The change was taken back. The remaining setup misses at the top are paths
that cross the die in one cycle between the read side's control in the east
margin and the write side's in the west column (lane map, read slots,
descriptor address arithmetic) and the top's launches into the slices; the
frozen RTL leaves no register stage to add on them.

The top on the slice of s17 (run t28)
-------------------------------------

The slice's port-buffer step (``runs/slice_closure.rst``, run ``s17``) closes
the slice's setup, keeps its LEF and mean clock arrival, and changes the
arcs of 31 inputs: on the 30 exchange inputs with a resized buffer, setup
by -15.5 ps and hold by +13.5 ps at SS (+6.7 ps at FF). Run ``t28`` built the
top on these views from synthesis. Its global route stopped on congestion
(GRT-0116) with 4,362 overflowing tracks, all horizontal (M2 1,469, M4 1,720,
M6 1,172), most of them in the middle channel between x = 200 and 360 um::

    [INFO GRT-9011] Tightest area (222.3, 224.6) (224.6, 226.9) um: 150% of what detailed routing can fill;
      3.7% of the die is above 100%.

The placement already differs before any hold repair. Counted on the placed
DEFs, the nets whose pins lie on both sides of a line across the middle
channel, and which have pins in the channel's height, number at x = 220 um:

================================= ========== ========== ================
run                               x = 200 um x = 220 um x = 240 to 340 um
================================= ========== ========== ================
t26 (routes, 136 overflow)        444        504        278 to 416
t28 (4,362 overflow)              433        635        515 to 622
t28 views, placer seed 7          545        519        384 to 501
================================= ========== ========== ================

The channel's horizontal tracks take about 540 such nets at the adjusted
capacity (some 27 tracks in each of its twenty 0.57 um rows of global
routing cells), so the top routes only when the placement keeps the count
under that. A draw of the placer with another seed on the same views gave
804 overflowing tracks, and its detailed route stood at 12,201 violations
after five iterations, when it was stopped. Two runs held the middle
channel's cell density to 40% and 30% beyond its mouth with a partial
blockage: the exchange logic then left the channel and setup at placement
fell to -1,449 and -1,326 ps, and both were stopped. The whole run keeps the
slice of ``s15`` and the top of ``t26``, and the port-buffer step stays out
of the flow by default (``PORT_BUFFER_STEP``).

The middle channel is the top's narrowest resource: 11.7 um wide, within
the 12 um that the floorplan allows, it carries both exchange levels, their
2,048 multiplexers and select registers and their hold buffers. The runs
that routed (``t22``, ``t23``, ``t25``, ``t26``) did so with 136 to 198
overflowing tracks at global route.

The top on the slices of s18 and s19 (runs t29 and t30)
-------------------------------------------------------

Two more sets of slice views, each with fewer changed input arcs than those
of ``s17`` (9 and 16 pins over 1 ps, against 31; ``runs/slice_closure.rst``),
were each taken through the top's flow from synthesis to global route with
the settings of ``t26`` (placement at eight threads, the stages from the
scan stitch at six). The flow's own figures:

======================== ============ ============ ==================== ================================
run                      placement    global route global route         tightest area at global route
                         setup (ps)   setup (ps)   overflow (tracks)
======================== ============ ============ ==================== ================================
t26 (views of s15)       -49.2        -191.0       136                  
t29 (views of s18)       -93.3        -213.3       175                  (321.5, 222.3) um, 134%
t30 (views of s19)       -55.2        -179.3       937 (980 after hold  (214.3, 224.6) um, 142%
                                                   repair)
======================== ============ ============ ==================== ================================

The slice's LEF and clock means are the same in all three, so only the
timing arcs of a few exchange inputs differ, and the timing-driven placer
draws a different placement from them. The middle channel again decides
the route: ``t29`` stays near the overflow of ``t26``, while ``t30``, on the
views of the slice that passes, overflows by 937 tracks around x = 214 um.
Neither was routed further: ``t29`` sits on a slice that still misses, and
an overflow like that of ``t30`` did not converge in detailed routing before
(the placer-seed draw of ``t28``). This is the third different attempt to
bring the slice's passing views into a routed top, after ``t28`` (30 ports)
and the channel density caps; the top's route through the middle channel,
not the slice, is what stands in the way.

What fills the middle channel
-----------------------------

``scripts/channel_cells.awk`` counts the placed cells whose origin lies in
the middle channel's rows (y from 216.744 to 228.480 um), on the placed
DEFs (stage 3_3):

==================================== ============= ==============
cells in the middle channel          t26           t30
==================================== ============= ==============
exchange select registers            640           640
write issue entries                  363           389
write issue ``sel_*`` registers      168           180
read issue ``sel_*`` registers       138           159
other registers                      207           275
combinational cells and buffers      11,873        12,088
taps                                 269           269
in all                               13,658        13,980
==================================== ============= ==============

Both exchange instances synthesize to 5,376 cells (``doc/plan.rst``), so
about half of the channel's combinational cells, and the write issue's
entries and select registers, are logic that the placer draws into the
channel because it lies between the west column and the east margin; their
nets run along the channel and take the same horizontal tracks as the
exchange's selects. A fence that keeps the channel for the exchange, its
selects and their buffers, with the write and read issues held to the
west column and the east margin, is the next change to judge at global
route; it lengthens the cross-die paths of ``lcu:slack``, and buffers that
later repairs add join no fence, so each repair stage would have to add
them to its group. It was not tried in this round.

An exchange fence (run t31)
---------------------------

Run ``t31`` tried that fence on the views of ``s15``, so against ``t26``
alone: ``EXCHANGE_FENCE=1`` puts the 6,151 cells in the fan-in of the
slices' exchange inputs (back to registers and slice pins: the multiplexers
of levels 5 and 6, their selects and enables, and port buffers) into an
exclusive region over the middle channel east of its 40 um mouth, for global
placement only, and the flow then runs as in ``t26`` to global route. The
region is removed after global placement, so that later repairs may place
buffers in the channel.

============================ ============ ============ ============== ==========================
run                          placement    global route global route   overflowing edges by place
                             setup (ps)   setup (ps)   overflow       (middle channel, elsewhere)
============================ ============ ============ ============== ==========================
t26                          -49.2        -191.0       136            76, 28
t31 (fence)                  -40.6        -342.0       730 (579 after 223, 164
                                                       hold repair)
============================ ============ ============ ============== ==========================

The fence did what it was meant to at placement: the write issue's entries
in the channel fell from 363 to 17 and its select registers from 168 to 7
(``scripts/channel_cells.awk``), and setup at placement improved. But the
global route overflowed more: the tightest area moved to the channel's east
end (334.0, 223.4 um, 142%), where the exchange pins run out to x = 336 um
and the routes from the east margin enter the channel, and the west mouths
(x = 40 to 80 um) carry 82 overflowing edges against 19. The logic pushed
out of the channel still crosses the die, now through the channel's ends.
The setting stays in the flow, off by default. The edge counts are those of
each run's last congestion report (``5_1_congestion.rpt``), binned by 40 um
of x.

The top placed on the slice's views from before the port-buffer step (run t32)
------------------------------------------------------------------------------

Runs ``t28`` to ``t30`` showed that the slice's final views change only the
timing arcs of a few exchange inputs, and that the timing-driven placer then
draws another placement, whose middle channel overflows. The flow of a top
does not need the partition's last arcs to place it: the LEF and the clock
means are the same, and the arcs that differ are those of inputs with slack
at the top. Run ``t32`` therefore splits the top's views by stage
(``flow/lcu/lcu.mk``): synthesis and every stage up to placement read the
views of the slice before its port-buffer step (``PLACE_VIEWS``, written from
``build/lcu_slice/results/place_views``, the routed hold repair and final
stage again on the same setup-repaired slice with the step's settings taken
away), and the stages from the clock tree on, the ECO, the flat checks, the
hand-off views and sign-off read the final views. The slice's port-buffer
step is now on by default with the selection of ``s19``
(``PORT_BUFFER_SELECT`` = 5 ps, 15 port buffers resized and ``wr_flush``
buffered).

The placement is then that of ``t26`` (its placed DEF is the same as in the
rebuild of ``t26`` on this machine), and the stages from the tree on see the
final views. A trial in a separate build, with the placed top of the rebuild
taken over and the final views from the tree on, gave the same DEFs, placed
and routed, as the committed flow of commit ``b8d78df`` built from an empty
folder. Flow figures at SS on the final stage's extraction:

============================ ============ ============ ========== ============ ==========
run                          global route setup (ps)   TNS (ns)   hold (ps)    router
                             overflow     final stage  final      final stage  violations
============================ ============ ============ ========== ============ ==========
t26 (views of s15)           136          -61.6        -26.7      +5.9         0
t32 (views of s15 to place,  132          -58.4        -15.8      +9.2         0
the views of s19 from the
tree on)
============================ ============ ============ ========== ============ ==========

``signoff run signoff/lcu.toml --only slack,electrical,routing,structure`` on
the trial's layout (console ``runs/signoff/lcu_t32_partial.txt``)::

    PASS  structure    7 of 7 items passed, 35 s
    PASS  electrical   13 of 13 items passed, 190 s
    OPEN  slack        40 of 42 items passed, 191 s
            fail setup/func/SS: -0.061509 ns (at least 0), arr_drain_valid to
              u_sequencer.u_transpose_issue.ct_place[1]$_DFF_P_/D; 2831 of 31712 endpoints miss, by 29.78 ns in all
            fail output_setup/func/SS: -0.00412 ns (at least 0), u_slice_0/arr_feed_data[220] to
              arr_feed_data[220]; 7 of 2229 endpoints miss, by 0.01597 ns in all

Against ``t26`` (-62.8 ps over 3,486 endpoints, 42.63 ns in all; feed
outputs -8.3 ps over 13), the top's setup misses fall to 2,831 endpoints and
29.78 ns, and the feed outputs to -4.1 ps over 7; the worst path is the same
input ``arr_drain_valid`` into the transpose issue. The global route's
overflow stays in the middle channel near x = 205 um
(``runs/images/t32_congestion.png``), where ``t26`` had it. The ECO on this
base is rebuilt by the same flow; its figures come from the whole run.

What this leaves open: the split rests on the placer drawing the same
placement from views that differ only in those arcs; a later change to the
slice that moves its LEF, its clock means or the arcs of the views before the
step would place the top anew, and the route of the middle channel would
then have to be judged again.

Threshold voltages on the failing paths (probe on t32)
------------------------------------------------------

``make vt-probe-top`` (``flow/lcu/vt_probe.tcl``) loads the routed top of
``t32`` with its final extraction at SS and FF, swaps every LVT cell on a
path that misses setup (registers and clock gates left out) to its SLVT twin
in that session, and reports before and after; it writes nothing back::

    == before
    worst slack max -59.5
    tns max -15646.6
    worst slack min 9.2
    LVT cells on failing paths: 1085, swapped: 1085
    == after
    worst slack max -59.5
    tns max -11310.9
    worst slack min 9.2

The worst path does not move: from ``arr_drain_valid`` it takes 375 ps of
input budget, then ten SLVT inverters (INVx6 to INVx11) that repeat the
wire from the east edge to the transpose issue in the west column, about
170 ps, and then SLVT logic; none of its cells is LVT. The swap takes 27% off
the total, but no verdict changes with it, so it was not made a stage of the
flow; the SLVT share would rise by about 1.3 points.

Layout of the RTL repairs (runs t33 to t36)
-------------------------------------------

The RTL repairs of the drain grant count, the interrupt events, the ahead
grants of drain group transposes, the shared read passes and the PAIRS bit
change the top alone. The slice synthesizes to the same layout. The read
issue's split of read beats into shared passes adds about 7,400 cells in the
east margin, beside the feed band.

``t33`` kept the east margin of 30 um. Global routing left 1,548 tracks
over, nearly all in the east margin between y = 280 and 310 um (peak 118
tracks in a 5 um square at x = 342 um), and the detailed route stood at
13,622 violations after four iterations, so it was stopped. ``t34`` widened
the margin to 36 um and went to global route only: 95 tracks over. The die
follows at the required 1.2:1 outline, 376.65 by 451.98 um (170,238 um2,
against 165,392).

``t35``, the same layout at the pinned thread counts, routed globally with 95
tracks over, and its detailed route fell from 53,917 to 1,388 violations in
four iterations and then held at 1,338 to 1,363. All but a few were shorts on
M7 between 14 nets, two on each of 7 tracks at x = 120.6 to 122.2 um and
275.1 to 276.4 um, 178 each along the whole height of ``u_slice_2``: nets from
the channel under the slice to the middle channel, which cross the slice on
M7 alone. The router's later passes never moved them, and the run was
stopped.

``t36`` stops the first route after six iterations and takes the wires of
every net that it leaves in violation out (141 nets), then routes them again
ahead of the rest (``flow/stages/route_fix.tcl``)::

    141 nets in violation after the first route
    [INFO DRT-0199]   Number of violations = 1423.
    [INFO DRT-0199]   Number of violations = 151.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The routed repairs end with no violation. The flow's final timing at SS::

    worst slack max -95.6
    tns max -50311.5
    worst slack min 8.8

========================== ============ ============ ============
figure                     t32          t33          t36
========================== ============ ============ ============
east margin                30 um        30 um        36 um
die                        371.25 x     371.25 x     376.65 x
                           445.50 um    445.50 um    451.98 um
global route, tracks over  132          1,548        95
detailed route             0            stopped      0
setup at SS (flow)         -58.4 ps     not reached  -95.6 ps
TNS (flow)                 -29.8 ns     not reached  -50.3 ns
hold at FF (flow)          +9.2 ps      not reached  +8.8 ps
placed cells               82,901       84,677       84,683
========================== ============ ============ ============

Setup is worse by about 37 ps. No repair of the new misses was tried in
this revision; the sign-off run's paths are in ``runs/signoff/``.

The ECO on t36 (run e12)
------------------------

The revised floorplan's ECO (``eco/``) was run on ``t36`` unchanged. Its move
of the feed band 80 um north puts the band beside the read issue's cells in
the east margin, and the incremental global route of the moved nets left
3,338 tracks of overflow near (344, 283) um::

    [WARNING GRT-1288] Incremental routing left 3338 tracks of overflow above
    the least that the routes held; ... the tightest area is near (344.3, 282.7

The ECO's detailed route stood between 3,900 and 4,900 violations from its
tenth to its nineteenth iteration (end-of-line keep-out, shorts and cut
spacing on M2 to M5, all within x = 320 to 376 um and y = 240 to 300 um) and
was stopped. A trial in a build of its own stopped that route after eight
iterations (5,327 violations) and routed the 2,190 nets in violation again
ahead of the rest, as the top's route now does: it fell from 35,658 to about
6,000 violations and stayed there, so it was stopped and not taken into the
flow. The ECO on this RTL needs room for the band in the margin, which its
frozen placement does not give; no such change was tried, and the ECO has no
sign-off run on this revision.

The global-route overflow of ``t33`` and ``t36`` is drawn in
``runs/images/t33_congestion.png`` and ``runs/images/t36_congestion.png``
(``scripts/congestion_map.py`` on each run's ``5_1_congestion.rpt``).

The top's clock tree on global routes (runs t37 to t39)
--------------------------------------------------------

``t37`` rebuilt the top of ``t36`` from the committed flow and read the clock
arrivals of every top register on global routes at SS. About 2,400 registers
of the write issue in the west column, between y = 100 and 230 um, were
clocked at 560 to 607 ps, against about 510 ps for the rest of the top. At
placement they had been 15 ps apart. The cause was one tree net: the
buffer of ``u_stage_3``'s clock stood beside the macro, 150 um south of the
net that fed it (``clknet_10_0_0``), and that net's wire (52.9 fF on global
routes) took the stage to the next tree buffer from about 30 ps to 130 ps.
The same net fed the branch of those 2,400 registers.

``t38`` put the macro's buffer beside the driver of the net that feeds it,
where the macro lies more than ``MACRO_CLOCK_REACH`` (40 um) from it. Its
router then left 7 violations where the long clock wire reached the macro's
pin in the 3 um gap between ``u_stage_3`` and ``u_slice_3``. ``t39`` keeps
the buffer beside the macro, as before, and hangs it on a second buffer
beside the tree net's driver. The slice's bank macros all lie within the
reach, and the slice's layout is unchanged (its DEF is the same). The
balance stage now tries three sizes of delay buffer (BUFx2, BUFx4 and
BUFx12f, which add 13 to 59 ps at SS) and takes the chain that comes
nearest its aim; on ``t39`` it added none.

========================== ============ ============ ============
figure (global route, SS)  t37          t38          t39
========================== ============ ============ ============
top registers' clock       452 to 607   451 to 536   449 to 524
(ps)
slice clock pins (ps)      212 to 251   220 to 244   209 to 225
worst setup                -138.5 ps    -105.1 ps    -98.5 ps
TNS                        -263.4 ns    -240.6 ns    -175.1 ns
worst hold                 +2.7 ps      +7.5 ps      +7.5 ps
========================== ============ ============ ============

``t39``'s route took 143 nets out after the first six iterations (two to an
M7 track over a slice, as in ``t35``) and routed them again, and left 292
violations in the middle channel near (211, 226) um. A second round on the
nets still in violation, tried on that database, ended with none, so the
rounds now repeat up to ``ROUTE_FIX_ROUNDS`` (3). ``t38`` and ``t39`` went no
further than the route.

The write-side repairs on the top (runs t41, e13 and t42)
----------------------------------------------------------

``t41`` laid out the RTL of commit ``4dc8543`` (fresh pieces written whole,
chained pieces of picked passes, and the free queue entry written whenever a
pass waits), with the read-side repairs before it, on the committed flow.
The slice came out as in its sign-off run ``s22r`` (setup +5.7 ps, hold
+3.9 ps). At the top, global routing left 149 tracks over and setup at SS
fell to -142.5 ps over 4,889 endpoints (TNS -317.7 ns). The misses came in
families, each behind one late enable:

================================================ ========= ========= ===========
endpoints (global route, SS)                     count     worst     TNS
================================================ ========= ========= ===========
write issue pass, plan and map stage registers   1,815     -122.3    -180.3 ns
per-lane rows and chains of the write issue      384       -125.5    -39.7 ns
``arr_feed_data`` outputs                        405       -109.3    -15.9 ns
read generator lanes and increments              142       -133.4    -11.7 ns
read issue registers                             899       -143.7    -25.5 ns
``u_slice_*/wp_addr``                            255       -106.1    -10.6 ns
================================================ ========= ========= ===========

The worst paths into the first two families ran from the merge credits
(``lane_full``) or from the read issue's map stage (through the start of a
descriptor) to the queue's push, and from the push through ``pass_take``,
``plan_take`` and ``map_take`` into the enables of some 2,200 registers, about
190 ps of it in the enables' buffer tree. A hold chain of eleven BUFx2 sat on
``u_sequencer.wr_desc``, where the descriptor queue's ``axi_clk`` registers
(401 ps at SS) meet a ``core_clk`` register clocked at 521 ps, and it took
setup from the core-side paths into the same pins (-91.1 ps). The route
closed with no violation, and the final stage read -111.4 ps and TNS
-207.2 ns, hold +8.8 ps. Its whole sign-off run was stopped after eight
checks had passed (lock to crossings) once ``t42`` had routed.

``e13`` ran the revised floorplan's ECO on ``t41``. As in ``e12``, the
incremental global route of the moved band left 4,943 tracks over, the
tightest near (337.4, 273.6) um in the east margin beside the read issue, the
detailed route stood at 11,205 violations in its 22nd iteration, and the
extraction of the routed repair refused the layout (2,501 faults).

``t42`` puts a skid behind the write issue's pass register (commit
``aec189e``): the pass register takes the next pass unless it and the skid
both hold one, and the queue pushes from the skid first, so the enables of
the pass, plan and map stages and the lanes' rows and chains come from two
valid flags. The bench figures stay as they were or improve.

========================== ============ ============
figure (SS)                t41          t42
========================== ============ ============
global route: worst setup  -142.5 ps    -178.5 ps
global route: TNS          -317.7 ns    -52.2 ns
global route: endpoints    4,889        1,557
final: worst setup         -111.4 ps    -122.2 ps
final: TNS                 -207.2 ns    -42.8 ns
final: hold (FF)           +8.8 ps      +8.7 ps
placed cells               104,004      103,089
router violations          0            0
========================== ============ ============

The worst paths of ``t42`` start at the read issue's map stage, whose
registers in the east margin are clocked at 560 ps against 465 ps for the
write and transpose issues in the west column, run through the read issue's
``closing`` term (the last read of the open descriptor at this edge or one
of the next two, which looks at the map stage's beat being fast), across the
die to the start of the next descriptor's input, and into the push-side
registers (``drain_pending``, ``entry_granted``, the credit counters and the
transpose issue's window state, -157 to -187 ps at global route). The read
issue's own first pick of a split beat (``pick``, -127.5 ps) and the feed
outputs remain.

``t43`` (commit ``57401a5``) takes the read issue's ``closing`` flag from a
register at the start of the next descriptor's input, and lets the hand-over
of a half wait for the merge to be counted in ``merged_count`` instead of
taking the write issue's ``merged`` in the same cycle. Each costs at most a
cycle at a hand-over: the workload's stream figure goes from 127.34 to 127.17
bytes a cycle, and every other bench figure stays as it was.

========================== ============ ============
figure (SS)                t42          t43
========================== ============ ============
global route: overflow     149 tracks   21 tracks
global route: worst setup  -178.5 ps    -132.2 ps
global route: TNS          -52.2 ns     -21.9 ns
global route: endpoints    1,557        876
final: worst setup         -122.2 ps    -99.7 ps
final: TNS                 -42.8 ns     -23.5 ns
final: hold (FF)           +8.7 ps      +5.6 ps
placed cells               103,089      102,947
router violations          0            0
========================== ============ ============

In a timing session of ``t43``'s global-route database the worst paths run from the ``arr_drain_valid``
pin, at the middle of the east edge with 375 ps of outside delay, some 340 um
west to the transpose issue's window state (``ct_place``, ``busy``,
``release_delay``, -131.9 ps), which takes a drain beat in the cycle it
arrives. Behind them come the hold chain on ``u_sequencer.wr_desc`` (99
endpoints, -104.2 ps), the write issue's pass picks (-94.2 ps), the read
issue's first picks (-75.6 ps), the read generator's lanes (-67.0 ps), the
queue's read multiplexer into ``u_slice_0/wp_addr`` (-64.8 ps) and the feed
outputs (-47.5 ps). The overflow map is ``runs/images/t43_congestion.png``.

The whole sign-off run of ``t43`` (``t43s``) timed setup at SS at -102.3 ps
over 485 endpoints (14.12 ns) and the feed outputs at -14.7 ps over 19, with
hold passing, and failed its electrical check on four pins: a BUFx2 that the
routed setup stage had put in (``load_slew45523``) drove 190 um of wire, a
detour of its new net's route, to ``u_slice_1/rp_skew_row[19]`` and an
inverter 48 um away (0.545 ns against 0.32), and ``u_slice_1/rp_addr[31]``
reached 0.46 ns. Its IR check passed, but it gave the four slices 0 W, since
no run of the slice lay beside the top's build; that pass does not count. The
run was stopped after 21 checks.

``t43e`` repeats the slew and load repair on the extracted wires at the start
of the routed hold stage (commit ``3f55ce7``). On ``t43``'s database it found
three slew violations, resized three cells and added three buffers, the route
ended clean, and the final stage reads -99.8 ps, TNS -23.4 ns and hold
+5.6 ps. The command's electrical and slack checks alone on it
(``--only electrical,slack``) passed electrical (13 of 13) and timed setup at
-102.5 ps over 484 endpoints, the feed outputs at -14.5 ps over 19 and hold
at +6.4 ps. Its whole run is ``t43es``, with the slice's run ``s22r`` beside
it (the slice's layout is the same file).

``e14`` ran the ECO on ``t43e``, with the same result as ``e12`` and ``e13``:
5,676 tracks of overflow after the incremental global route, the tightest
near (339.7, 287.3) um, 13,156 violations in the 20th iteration of the
detailed route, and an extraction that refused the layout (2,875 faults).
The band needs room in the east margin that the ECO's frozen placement does
not give; no change to the base's floorplan for it was tried.

The whole run ``t43es`` on ``t43e`` (about 95 minutes at six jobs) ended
SIGNOFF FAIL with 26 checks passed: setup at SS -102.5 ps over 484 of 34,618
endpoints (14.1 ns) and the feed outputs -14.5 ps over 19 stay open, hold,
the shift mode, electrical, LVS, DRC, routing, the audits and the mutation
check pass, and the goals stay open (stream 127.17, gather 15.17, die
170,238 um2). Its ``levels`` check failed because the slice's run beside it
was ``s22r``, made on other inputs; the check alone beside ``s23r`` passes.
For the same reason its IR check gave the slices 0 W; ``t43e_ir`` and
``runs/ir_spread.rst`` give the figures with their power. The console is
``runs/signoff/lcu_t43es.txt``.

Second layout of the read-side repairs
--------------------------------------

The RTL of this layout splits a contiguous read beat that starts inside a
block into two passes, one a row (commits ``f1f6943`` and ``51efea1``), and
the flow takes out hold buffers that setup pays for (commit ``56fb680``).

``t43t`` runs the routed hold stage and the final stage of the flow with the
trim in rounds on ``t43e``'s routed setup database. The descriptor register
``u_sequencer.wr_desc`` had kept up to fifteen hold buffers on one path since
the tree stage, with 73 to 91 ps of hold at FF on the extracted wires while
the same ends missed setup at SS by up to 98.7 ps. The trim took out 191, 93,
68, 31 and 7 buffers in five rounds, the ends under the setup margin fell from
928 to 737, and the final stage read -99.8 ps (the ``arr_drain_valid`` path,
which holds no hold buffer) and TNS -17.8 ns against -23.4.

``t44`` adds a transpose-issue change (commit ``db5ce3b``) that works out
each register's next value for both values of the drain acceptance and lets
the acceptance select only at the registers. At global route it read
-63.0 ps and TNS -5.2 ns, with the ``arr_drain_valid`` paths off the top of
the list, but 761 tracks over the adjusted capacity, 141% at (331, 225) um,
the east mouth of the middle channel (129% on ``t43``). The detailed route
closed after a second call, and left 38 nets of over 150 um on detours of
2.5 times their pins' box or more, against 10 on ``t43e``. The read exchange
selects from ``sel_3`` in the east margin to ``xr_sel`` in the channel ran
226 to 313 um of wire, and the final stage read -312.1 ps on them, with the
worst path elsewhere at -24.3 ps. The routed setup repair read -49.8 ps at
its start where the extracted timing before it read -336.0 ps, so it did not
see the detours.

``t44d`` took out the wires of the 22 detoured nets of ``t44``'s route and
routed them first: one detour was left, but the router stopped at 1,171
violations, since the direct tracks were taken. ``t45`` added soft blockages
over the last 30 um of each channel's east end; the cells moved into the east
margin, and global routing left 3,630 tracks and -436.2 ps. Both were
stopped.

``t46`` derives the contiguous-beat test from the descriptor (commit
``51efea1``), with the transpose change: 979 tracks over the adjusted
capacity and -207.4 ps at global route, on the exchange paths through the
middle channel, and its detailed route stood at 12,418 violations in its
fourth iteration when it was stopped. ``t47`` and ``t48`` take the same RTL
without the transpose change (commit ``5f3821d``); the two runs, at six and
eight threads up to global placement, gave the same figures at global route:
210 tracks and -126.2 ps. The transpose issue's registers stay
in the west column in every one of these runs, and the cause of the extra
overflow with the transpose change was not found.

On ``t48`` the trim took out 407 hold buffers in four rounds, and the final
stage then read six pins over the slew limit (``rebuffer36860/A`` at
0.543 ns against 0.32), on nets that the trim had joined and the hold
stage's route had taken round the crowded channel. The new stage
``5_5_repair_slew`` (commit ``725f562``) repairs slew and load on the
extracted wires of that route: eight cells resized and four buffers added,
and the route closed with no violation.

========================== ============ ============ ============
figure (SS)                t43e         t44          t48
========================== ============ ============ ============
global route: overflow     21 tracks    761 tracks   210 tracks
global route: worst setup  -132.2 ps    -63.0 ps     -126.2 ps
global route: TNS          -21.9 ns     -5.2 ns      -17.2 ns
final: worst setup         -99.8 ps     -312.1 ps    -76.0 ps
final: TNS                 -23.4 ns     -11.1 ns     -19.0 ns
final: hold (FF)           +5.6 ps      +7.9 ps      +4.7 ps
detours over 150 um        10           38           6
router violations          0            0            0
========================== ============ ============ ============

In a timing session of ``t48``'s final database with the slow corner alone,
the worst paths run from the ``arr_drain_valid`` pin to the transpose issue
(``ct_place``, -86.1 ps; ``release_delay``, ``ct_position``, ``ct_row``),
then the read issue's picks (-62.6 ps), the feed outputs of slice 0
(-59.2 ps over 246 ends), the read generator's lanes (-59.1 ps) and the
write issue's pointer into the slices' ``wp_addr`` (-55.9 ps). The
descriptor register no longer appears.

The first whole run of the command on ``t48`` was stopped after 21 checks
to take a fix: its electrical check read ``load_slew64765/A`` at 0.358 ns at
SS against 0.32, on a net from ``load_slew64770`` (BUFx4, LVT) that the route
takes 233.9 um round the east mouth of the middle channel for two pins 31 um
apart. The flow's own extraction reads 0.305 ns there. Stage
``5_6_slew_swap`` (commit ``9f1cf37``) gives the driver of every input over
288 ps its SLVT flavour, which needs no new route; on ``t48`` it swapped that
one driver, and the flow's final figures did not change.

The whole run ``t48s`` on that layout, beside the slice's run ``s25`` on the
same RTL, ended SIGNOFF FAIL with 25 checks passed. Setup at SS misses by 79.4 ps over 258 of 34,722
endpoints (5.2 ns) and the feed outputs by 23.0 ps over 133 of 2,229
(1.4 ns); hold and the shift mode pass. The electrical check still fails on
the same pin, at 0.342 ns at SS (TT passes). The IR check reads 3.0756% and
4.9399% with the slices at their own runs' power, under its 'tool:' row.
Levels, LVS, DRC (350 of 1,748 windows), routing, the audits and the mutation check pass, and the goals stay open (stream 127.17, gather 15.17, die 170,238 um2). The console is ``runs/signoff/lcu_t48s.txt``.

Layout of the fresh-block table and the early hand-over flags
-------------------------------------------------------------

The RTL of this layout marks a piece fresh by a table of the 4,096 blocks of
a half that the descriptor has written (commit ``90556dc``), registers the
two hand-over flags a cycle ahead beside their sources (``ac3c9d3``), takes
the open tail piece's row from every pass (``19c2614``) and splits
contiguous misaligned write beats by their own rule (``d7afe43``,
``a1c4858``). The flow adds a floor for the staging macros' clock in the
balance stage and the stage ``5_7_slew_reroute`` (commits ``27de8fe`` and
``a1e443a``).

Staging macros' clock (run t48c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat core_clk skew of ``t48`` at SS, 132.2 ps, ran from ``u_stage_1``
at 447.9 ps to the slices' bank macros at 580.1 ps. The staging macros hang
three tree levels above the register leaves, and their arrivals spread from
447.9 to 511.7 ps with the shape of the tree near each of them; the earliest
register came at 501.4 ps. The balance stage now gives a staging macro that
comes more than 90 ps before the slices' latest sinks (the slice pin's
arrival on global routes plus the longest clock path of the slice's view) a
BUFx4 at its clock pin, one a round. ``t48c`` took ``t48``'s clock tree
through the new balance stage and on to the final stage (four threads): one
buffer went to ``u_stage_0`` and ``u_stage_3``, two to ``u_stage_1`` and
three to ``u_stage_2``.

=============================== ============ ============
figure (flat, SS)               t48          t48c
=============================== ============ ============
earliest staging macro          447.9 ps     507.7 ps
earliest sink                   447.9 ps     491.8 ps
latest sink (bank macro)        580.1 ps     576.7 ps
core_clk skew                   132.2 ps     84.9 ps
flat setup, worst               -83.1 ps     -88.4 ps
flat setup, total               -7.55 ns     -9.40 ns
=============================== ============ ============

Slew (runs t48c, t49)
~~~~~~~~~~~~~~~~~~~~~

Sign-off's extraction read ``load_slew64765/A`` on ``t48`` 12% slower than
the flow's (0.342 against 0.305 ns), and up to 17% on the first run. The
swap stage now takes inputs over 273 ps (320 / 1.17), and the new stage
``5_7_slew_reroute`` gives the driver of every input still over that a
BUFx12f or INVx11 and routes its net again ahead of the rest. A slew stage
that kept 20% of the limits free was tried on a copy of ``t48``'s hold-stage
database and not kept: its 30 new buffers left two inputs at 335 and 328 ps.
On ``t49`` the swap stage took six drivers (275 to 286 ps) and the new stage
one net (``rebuffer12860/A``, 280.2 ps to 275.9 ps; its driver, an AO221x2,
has no stronger flavour in the stage's list).

Run t49
~~~~~~~

The whole top flow took 12 minutes at eight and six threads.

========================== ============ ============
figure (SS)                t48          t49
========================== ============ ============
global route: overflow     210 tracks   119 tracks
global route: worst setup  -126.2 ps    -82.4 ps
global route: TNS          -17.2 ns     -25.1 ns
final: worst setup         -76.0 ps     -53.2 ps
final: TNS                 -19.0 ns     -17.9 ns
final: hold (FF)           +4.7 ps      +8.4 ps
router violations          0            0
========================== ============ ============

In a timing session of the final database with the slow corner alone, 755
endpoints miss. The feed outputs are the largest group (418, -53.2 ps): the
slice's output pin drives the wire to the port buffer, 28 fF, and comes
628 ps after the slice's clock pin. Then come the closing flag (-51.5 ps,
from the read issue's skid select through the input beat's lane map and a
second plan's fast test), the write and read issues' picks (-47.0 and -44.6 ps),
the transpose issue's ``ct_place`` (-45.1 ps), the write issue's new
``credits_back`` (-44.5 ps), the fresh and open-tail flags behind the block
table (-43.6 and -42.9 ps over 16 each) and the slices' ``wp_addr``
(-42.8 ps).

The ECO of the revised floorplan on ``t49`` (``e15``) failed as on the
tops before it: incremental global routing left 6,704 tracks over after its
reroute passes, on the feed nets at x 344 to 367 um and y 268 to 283 um in
the east margin, and the detailed route stood at 22,564 violations in its
third iteration, when it was stopped.

The whole run ``t49s`` on ``t49`` (six jobs, beside no other layout) timed
setup at SS at -58.1 ps over 212 of 42,634 endpoints (3.56 ns), the worst
from the write issue's ``read_ptr[0]`` to ``u_slice_3/wp_addr[50]``, then the
write issue's ``credits_back`` from the slices' merge credits (-50.4 ps), the
``arr_drain_valid`` pin to ``ct_place`` (-49.4 ps) and the write issue's
picks into ``pass_joined`` (-46.0 ps); the feed outputs missed by 2.8 ps over
8 of 2,229, and hold and the shift mode passed. Its power check took each
slice at the 91.19 mW of the slice's run in the same build, and its IR check
read 3.076% and 4.941% under the 'tool:' row. LVS, DRC (350 of 1,748
windows), routing, the gate-level runs and the equivalence checks passed.

Four checks failed on the configuration and the plan rather than on the
layout. The size check counted 90,763 cells in the synthesized top against
78,000, 1.5 times the planned 52,000, with the table of written blocks. The
bench check failed on a pending row for ``misaligned_any_masks``, whose key
named none of its items, since the configuration's further runs count for
coverage and the mutation check alone; and those two stopped on that run,
which fails with no mutant on. The run was taken out of the configuration's
further runs, and the CI run on commit ``4a43f3e`` then passed coverage and
the mutation check at both levels (``runs/signoff/ci_4a43f3e.txt``).

The electrical check read seven pins over the slew limit at SS, all on the
tree of the ``scan_mode`` port: ``rebuffer4477/A`` at 0.414 ns, the bypass
inputs of both reset synchronizers (0.352 to 0.380 ns), ``u_slice_0/scan_mode``
(0.366 ns) and the driver ``rebuffer4475/Y`` (0.351 ns). The flow's
constraints hold ``scan_mode`` constant in both modes, and the flow's timer
gives ``rebuffer4477/A`` 0.183 ns behind a BUFx2 with 50.7 fF of wire, so
neither the routed slew repairs nor the two slew stages took the net. The
pin of ``t48`` is gone.

The machine stopped while ``t49s`` was in its timing audit, so its verdict,
its power figure and its console were lost; the figures above are those it
had printed.

Run t50
~~~~~~~

Commit ``c7f73bc`` frees the ``scan_mode`` port of the flow SDC's case
analysis in the two slew stages, so that their timer reads the slew of that
tree as sign-off does. Both levels were rebuilt from a clean build folder on
a new machine; the slice came out as in ``s22r`` and the top as ``t49`` up to
the slew stages (global route -82.4 ps and 119 tracks over, as before).

::

    slew swap: rebuffer4475 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for u_axi_reset_sync.u_bypass/_02_/A at 367.3 ps
    slew reroute: rebuffer4477/A at 378.0 ps, driver rebuffer4475 BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
    slew reroute: 2 nets

In ``t49`` the reroute stage had taken only ``rebuffer12860/A``; here it took
that net and the ``scan_mode`` net behind ``rebuffer4475``, and after the
reroute no input was over 273 ps. The final database has the same
figures as ``t49`` (-53.2 ps, TNS -17.86 ns, hold +8.4 ps, no router
violation), and the own checks (``runs/signoff/own_checks_t50.txt``) the
same clock figures (insertion 597.1 ps, skew 89.5 ps at SS), with flat
setup at SS -51.3 ps and shift setup +35.9 ps.

The whole run ``t50s`` (six jobs, 2 h 37 min, ``runs/signoff/lcu_t50s.txt``)
ended SIGNOFF FAIL with 24 checks passed. The electrical check passed on every
pin and failed only on the pending row that still listed the seven pins,
which is gone. Setup at SS reads as on ``t49``: -58.1 ps over 212 of 42,634
endpoints, and the feed outputs -2.8 ps over 8; hold at FF is +7.8 ps. The
size check stayed open on its 'limit:' row (90,763 cells, buffers and ties aside), the IR
check on its 'tool:' row (3.076% and 4.9406%, unchanged), and the goals. The
power check read 461.44 mW with each slice at the 91.19 mW of ``s27``. DRC,
LVS, routing, equivalence, the gate-level runs, coverage, the mutation check
(survivor 91 alone) and the timing audit passed; the audit's two modes took
about 2 h 35 min each.
