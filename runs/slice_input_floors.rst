Slice, minimum input delays from the launching side
===================================================

The routed slice of ``s04`` holds about 7,400 hold buffers. Its SDC gave 22 ps
of minimum input delay to every input launched by a register at the top, by
another slice or by the staging macro (32 ps of clock to output less 10 ps of
early clock), and 0 to the vector, array and scan inputs. The 10 ps had no
source in the plan.

The minimum delays now follow from the earliest arrivals that the plan's
clock budgets allow (the plan's section on earliest input arrivals). A
launching register may be clocked 35 ps ahead of the slice's mean, 65 ps in
another slice, and a top port's delay counts from a mean that may lie 30 ps
ahead of a slice's. Those leads are larger than the fastest launch and way,
so every input gets 0 but the staging macro's read data, which gets 161 ps.
The sign-off configuration repeats the SDC's values, so ``stage_rd*`` now
reads 0.161 ns there and the records, controls and exchange inputs 0, which
holds the SDC to no more than those.

Where the hold buffers are
--------------------------

Each hold buffer of the routed slice was traced back through the buffers
before it to the port or cell that drives the chain. The trace follows the
buffers' A pins, so it covers all but 288 of the hold cells:

=========================== ========== ==========
chain driven by             before     after
=========================== ========== ==========
a cell inside the slice     5,912      6,403
``vec_in_data``             855        1,006
``xw_in``, ``xr_in``        822        1,846
``wp_addr``, ``rp_addr``    554        1,876
other records and controls  147        479
``stage_rd``                92         0
``arr_drain_data``          66         58
``vec_in_keep``             65         82
``scan_in``                 17         17
traced in all               8,530      11,767
=========================== ========== ==========

Most hold buffers pad paths inside the slice, not its ports. The vector input
ports, whose minimum delay stayed 0, moved with the rest of the layout.

Results
-------

Both runs are the slice flow from synthesis to the final database, on three
threads in about four minutes, the first with the SDC of ``s04`` and the
second (``b03``) with the new one. The first reproduces ``s04``.

=================================== ================ ================
figure                              before (``s04``  after
                                    SDC)
=================================== ================ ================
hold buffers inserted, tree stage   6,361            9,584
hold buffers inserted, routed       888              1,011
hold buffer instances, final        8,818            12,055
cells (no fill, taps or macros)     54,433           58,022
cell area                           8,383 um2        8,729 um2
utilization after routing           57%              59%
router violations                   0                0
flow's final setup, worst           -13.9 ps         -4.5 ps
sign-off slack, setup (worst)       +7.5 ps          +0.7 ps
sign-off slack, hold (worst)        +7.8 ps          +6.1 ps
=================================== ================ ================

Sign-off slack ran alone on each final database (``--only slack``, 36 of 36
items passed in both). The placed slice of the new SDC passes the early
sign-off run, and the synthesized and placed netlists are still proved
equal to the RTL.

The derived minimum delays cost 3,237 hold buffers and 6.8 ps of setup
margin in the slice. Flat hold at FF across the routed levels has to show
whether the top covers the inputs whose sums were negative, and whether the
35 ps window holds: the routed top of ``t05`` had port registers up to
44.5 ps from the mean at FF, beyond the plan's window. Neither was run here.
