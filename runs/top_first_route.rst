Top, first pass to GDS
======================

Run ``t05`` takes the top from placement through the clock tree, global and
detailed routing to GDS, with the routed slice's views (run ``s04``). It
reaches GDS only because its global route may end with overflow and its final
stage extracts despite the router's faults; the layout is not routable as it
stands, and its timing figures after the clock tree are the last ones that
mean much.

Clock tree
----------

The tree builder balances the top's registers against the slices' own
insertion, which their timing views give. With buffers up to BUFx12 it took
seven levels and 290 ps to reach the slice clock pins, and the top's registers
then sat at 506 to 570 ps. With BUFx16f and BUFx24 allowed, the slice pins are
at about 172 to 200 ps and the top's registers at up to 432 ps at SS. axi_clk,
built alone, ended at 180 ps, 255 ps ahead of core_clk, and the crossings from
the descriptor queue to the sequencer missed hold by 220 ps; ten BUFx4 at the
root of axi_clk now bring its mean arrival within 12.4 ps of core_clk's.

After the tree the top's worst setup slack is -29.7 ps (TNS -1.1 ns), on
the vector output ports and oq_pop into slice 0, and hold is met (+5.8 ps).
A first tree stage had shown -145 ps on the reset pins' one-period bound: the
resets' input delay counted from the reference register's latency, so the
resets now count from the clock edge at their pins.

Global routing
--------------

================================== ============ ============================
run                                overflow     worst place
================================== ============ ============================
t05a, east margin 10 um            195,478      east margin beside the feed
                                                pin band, 1504%
t05b, east margin 30 um            47,353       channel mouths, 310%
t05, as t05b, reset inputs mended  42,600       west column at (50, 140),
                                                352%
================================== ============ ============================

The feed pins are packed in a 56 um band in the middle of the east edge, and
half of the 1,024 feed nets run beside it in the east margin, which had about
360 vertical tracks at 10 um. At 30 um the margin is clear. What is left is in
the west column between the staging macros of slices 2 and 1, where the
sequencer's logic and the vector pins of the middle rows meet, and at both
mouths of each channel between slices. In 20 um squares, the west column
reads up to 16,478 overflowing tracks and the east end of the middle channel
5,523.

Detailed routing, extraction, GDS
---------------------------------

The router stopped at its 15-minute limit with 530,105 violations. The repair
stages then stopped on extraction (``RCX-0577``, 71,265 faults of the layout),
so this pass goes from the detailed route straight to the final stage, which
extracts despite the faults and writes the GDS. The flow's own timing on those
parasitics reads -648.9 ps of setup and -21.3 ps of hold, and the repairs
after global routing, which saw -752 ps on the detoured routes, had grown the
top to 140,634 cells with 31.1% SLVT. None of these figures describes a
routable layout.

Whole sign-off run
------------------

``signoff run signoff/lcu.toml -j 4`` on this layout fails. Lock, design,
size, placement, grid, equivalence, bench, coverage, macros, rtl and gatesim
pass. Structure fails on the inner net scan_out[3] (and, before they were
listed with their reasons, on three constant outputs), crossings on 3,920
raw reset paths, LVS on 2,287 shorts and 1,206 opens, and routing on 46 of
its 48 items. The command's own extraction of this layout holds a net
without connections, which its timer cannot read, so parasitics, slack,
clocks, electrical, sdc, exceptions, constrained, one corner item, power and
IR end in an error. DRC, which took nearly two hours over 326 windows, fails
12 of its 15 rules, all at the router's shorts, most in the west column near
(25, 205) um. Mutants pass, the goals stay open as listed, and levels fails:
the slice's passing run judged its GDS before the merge script was mended,
and the script has since written that GDS again from the same layout. The
verdict is ``SIGNOFF FAIL``, and the console output is in
``runs/signoff/lcu_t05.txt``.

The crossings come from the reset synchronizers: synthesis folds the bypass
multiplexer (``scan_mode ? rst_in_n : second``) into a term that keeps the
raw reset, since ``second`` is low whenever the reset is, so the reset pins
reach the logic beside the synchronizers even with scan_mode at 0. The
bypass needs a form that synthesis cannot fold.

The own checks ran on the final netlists. Scan shift passes through every
chain of the slice and the top, and the four-state reset check passes on the
RTL and the top netlist. Flat timing reads the top's faulty extraction and
gives -648.7 ps of setup and -21.3 ps of hold in mode func; its shift
sessions did not finish. The clock targets, measured flat:

============================= ============== ============== ========
target                        SS             FF             limit
============================= ============== ============== ========
core_clk insertion            494.4 ps       346.3 ps       595 ps
axi_clk insertion             425.3 ps       261.1 ps       714 ps
core_clk skew, flat           93.3 ps        79.8 ps        100 ps
slice clock pins apart        40.7 ps        34.8 ps        30 ps
port registers from the mean  50.5 ps        44.5 ps        35 ps
============================= ============== ============== ========

SLVT is 16.0% in the slice, 31.1% in the top and 21.9% flat; utilization at
start, channels, pin edges, layers and the feed reserve meet their targets.

Next
----

The top needs room for its own logic and the vector pins in the west column.
Run ``t06``, a trial on its own build, widened the column's strip from 11.9
to 31.9 um with everything else as in ``t05`` (die 383.4 by 460.1 um), and
was stopped after global routing:

================================== ============= ============= ============
run                                after tree    overflow      after global
                                   (setup)                     route (setup)
================================== ============= ============= ============
t05, strip 11.9 um                 -29.7 ps      42,600        -752.2 ps
t06, strip 31.9 um                 -55.1 ps      13,900        -259.1 ps
================================== ============= ============= ============

Its worst spot is the west mouth of the channel between slices 1 and 0, at
164%. The wider column is the next floorplan; the channel mouths need the
exchange's and the records' routes spread over more of each channel's
length.
