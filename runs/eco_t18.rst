I/O ECO on run t18
==================

Run ``e02`` is the ECO (``make final-eco``, scripts in ``eco/``) on the
routed top of run ``t18``, built from the same commit with the slice of the
whole sign-off run ``s10``. The base is still a first pass: its detailed
route stopped with 13,647 violations (``runs/top_floorplan.rst``), so the
figures below compare the ECO with a faulty base, and the slack on both
sides comes from the final stage's extraction, which keeps the router's
faults.

What moved
----------

::

    1027 pins and 536 port buffers moved 80.064 um north
    567 cells added or resized on the moved nets

The 1,026 feed outputs and ``arr_feed_credit`` moved by the multiple of the
M4 and M6 track pitches nearest 80 um, each on its layer and in its order.
The buffers of the 536 feed pins whose buffer input comes from the north
moved with them. The incremental global route of the 1,563 nets whose pins
moved left 1,588 tracks over the adjusted capacity, all with free tracks.
The repair of the moved nets, with every other cell held, inserted 306
buffers and resized cells on them; it could not close them (worst
``u_slice_3/xw_in[228]``, a path that the ECO does not touch, at
-244.6 ps on the global routes).

Against the 4% bar (``make check-eco-cells``):

======================================= =========================================
item                                    e02
======================================= =========================================
cells added, removed, moved or resized  1,050 of 86,010 (1.22%), at most 4%
cells added                             306 (repair buffers on the moved nets)
cells removed                           0
cells moved                             539 (the 536 feed buffers and three
                                        cells legalized aside)
cells resized                           261
clock tree cells                        582 in the base, none changed
======================================= =========================================

The count's bad input (every twentieth cell and a clock buffer moved by a
site) failed as it must: 5,312 cells (6.18%) and 29 clock cells.

Slack before and after
----------------------

``make eco-timing`` times the base and the ECO on their final stages'
extractions, the vector paths at 410 ps in both (ps):

=================== ============ ============ ========== ==========
ports               setup, base  setup, ECO   hold, base hold, ECO
=================== ============ ============ ========== ==========
design              -111.3       -139.7       -0.3       -0.4
feed outputs        -103.2       -139.7       15.8       104.9
vector inputs       -43.3        -43.8        -0.3       -0.4
vector outputs      -36.2        -40.1        51.7       44.8
=================== ============ ============ ========== ==========

The move costs the feed outputs 36.5 ps of setup, and the design's worst
path is now a feed output. The vector paths change by under 4 ps: the base
already timed them at 410 ps and kept the band above the feed pins free, so
the ECO touched no vector path, moved no other pin and added no cell off
the moved nets.

Routing and DRC
---------------

The router ended with 20,056 violations after six rounds, against 13,647
in the base, and then rested (two starts in a row without falling below the
base's count). The ECO thus adds router faults on a base that has them; its
DRC and LVS were not checked apart from the router's count.

Constraints and equivalence
---------------------------

``make check-eco-budgets`` read back the constraints of both modes on the
ECO's layout: 2,310 of 2,310 vector ports have a maximum delay of at least
410 ps after core_clk in mode func and in mode shift. Its bad input, the
vector outputs left at 333 ps, failed on 1,155 ports.

``make equiv-eco`` proved the ECO's netlist equivalent to the RTL, with the
slices and staging macros compared at their pins (EQUIVALENT, exit 0). Its
first run could not read the slice's view from the checker's own folder
(UNCHECKABLE-SETUP) until the view was named by its full path.

Sign-off items
--------------

A partial run of the sign-off command on the ECO's configuration
(``--only lock,design,frozen,size,structure``) passed all five: the frozen
check passed 7 of 7 items, with the 539 moved cells that the round lists
allowed, and the synthesized cells are the base's 57,835::

    PASS  frozen       7 of 7 items passed, 363 s
            note: placement: frozen.except allows 539 changes
    SIGNOFF PARTIAL lcu_eco (not signed off): 5 passed

The ECO's whole sign-off run was not made in this pass: its base fails
routing, LVS and DRC (run t18), and one whole run of the top at a time
fits the machine.

ECO on the routable base t23
----------------------------

Run ``e03`` is the same ECO on the routed top of run ``t23``
(``runs/top_routing.rst``), whose detailed route ends clean. It moved the
1,027 pins and 516 port buffers 80.064 um north, and the repair of the moved
nets added or resized 843 cells. On the global routes after the move, setup
read -117.0 ps against the base's -85.7 ps. The detailed route of the moved
nets rested with 6,392 violations (20,056 on ``t18``), and every one of them
lies in the east margin around the moved feed pins, between x = 330 and
370 um and y = 260 and 340 um, on M2 to M7 (end-of-line keep-outs on M3 to
M5, shorts on M3, M5 and M7, cut spacing on V3). The feed band's 1,026 nets
and their buffers now crowd the 30 um margin beside the array port buffers,
and the ECO's rules keep every other cell where the base left it, so the
router finds no room there. The cell count against the 4% bar, the
equivalence check and the slack after the final stage were not run on
``e03``; the whole sign-off run makes them on the ECO of its own base.
