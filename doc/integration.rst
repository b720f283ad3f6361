Integration notes
=================

The converter is delivered as the hardened top level ``lcu``, which contains
four placed copies of the hardened partition ``lcu_slice`` and four staging
macros. This note is for the team that places ``lcu`` in the tile.

Views
-----

``make handoff`` writes the hand-off views of the slice, the top and the
revised top into ``build/handoff/lcu_slice``, ``build/handoff/lcu`` and
``build/handoff/lcu_eco``. None of them is committed, and ``make signoff``
rebuilds them from the checkout.

=================================== ===============================================
file                                contents
=================================== ===============================================
``NAME.gds``                        layout, the slices' and cells' own layouts
                                    merged in
``NAME.lef``                        abstract, pins and blockages on M1 to M6 (slice)
                                    or M1 to M7 (top)
``NAME_ss.lib``, ``_tt``, ``_ff``   timing models, each written in a session with
                                    only its corner loaded
``NAME.v``                          final netlist
``NAME.spef``                       parasitics of the final stage's extraction, by
                                    the kit's rules
``NAME_func.sdc``, ``NAME_shift.sdc`` the constraints of each mode, written whole
``NAME_ss.clock``, ``_tt``, ``_ff``  mean clock arrival of the level's own registers
                                    at each clock, by corner, written with the
                                    timing models (the top balances its registers
                                    against the slice's by it)
=================================== ===============================================

The SRAM macros (``fakeram_256x64`` in the slices, ``fakeram7_64x256`` at the
top) have typical views only. Every timing figure of a path through a macro,
and the timing models' arcs through them, are estimates on those views with a
10% derate, and so is the power of the macros.

Clocks and resets
-----------------

============== ======================================================================
signal         requirement at the tile
============== ======================================================================
core_clk       833 ps; insertion inside the block at most 595 ps at every flop and
               macro pin, so the tile balances the block with the vector unit and the
               array
axi_clk        core_clk divided by two, rising edges aligned with every second edge
               of core_clk at the block's pins; the constraints allow no offset
               between the two pins beyond the common clock uncertainty (25 ps
               setup, 8 ps hold); insertion at most 714 ps
core_rst_n     asserted asynchronously, any length of at least one core cycle
axi_rst_n      asserted asynchronously, any length of at least one AXI cycle
scan_mode      0 in functional operation; 1 with scan_en in shift
============== ======================================================================

In mode shift core_clk and axi_clk carry the same 100 MHz test clock with
aligned edges, because the scan chains pass through flops of both domains.

The views give the mean clock arrival of each level's own registers, from
its clock pin, by corner. These figures come from the hand-off views
(``make handoff``) of the build of commit ``ae53483``: the slice of ``s31``,
the top of ``t54`` and its ECO ``e17`` (ps). The ECO's layout holds router
faults (``runs/eco_e17.rst``), so its views are not a deliverable.

============ ========= ===== ===== =====
level        clock     SS    TT    FF
============ ========= ===== ===== =====
lcu_slice    core_clk  213.5 163.7 136.5
lcu          core_clk  419.9 335.8 291.6
lcu          axi_clk   390.2 294.7 239.9
lcu_eco      core_clk  420.1 335.9 291.7
lcu_eco      axi_clk   390.2 294.7 239.9
============ ========= ===== ===== =====

Port timing
-----------

The budgets below are the outside delays that the block's constraints assume,
from the mean clock arrival at the block's port registers.

================ ========================= =====================================
ports            outside delay (max)       note
================ ========================= =====================================
``vec_*``        333 ps                    410 ps after the revised floorplan;
                                           the base layout already meets 410 ps
``arr_*``        375 ps
``axil_*``       750 ps against axi_clk
``scan_*``       shift mode only, 100 MHz
================ ========================= =====================================

Every input is captured by a register and every output comes from a register,
except ``vec_out_tdata``, ``vec_out_tkeep`` and ``vec_out_tlast``, which come
from the output queue's storage through its read-pointer multiplexer, and the
ready and credit outputs, which are register outputs ANDed with the reset
synchronizer output.

Pins
----

================ ===================================================== ==========
edge             pins                                                  layers
================ ===================================================== ==========
west             vector data and keep, each slice's share level with   M4, M6
                 its pins, in the bands above and below the slice's
                 staging macro; handshakes at the middle of the edge
east             array drain and feed, with ``arr_feed_*`` in one band M4, M6
                 at least 80 um plus its span below the north edge,
                 and the 80 um of tracks above it free
north, west end  AXI4-Lite, core_clk, axi_clk, resets, scan            M5
================ ===================================================== ==========

The handshake pins stand where the registers that they act on in the cycle
they arrive lie. Every pin lies on a track of its layer counted from the
block's lower left corner: M4 tracks at 12 nm plus a multiple of 48 nm, and
M6 tracks at 20 nm plus a multiple of 64 nm (the kit's M6 tracks start at
16 nm). A tile that routes to the block on M6 needs its M6 tracks on the same
grid. The revised tile floorplan moves the feed band 80 um north
by an ECO (see below).

Power
-----

The block is fed by M9 strap segments under the tile's 16 um bumps on a 40 um
pitch for each rail. The static drop inside the block is at most 2.4% at the
top level and 0.6% inside a slice, with 5 mW for each bank macro and 8 mW for
each staging macro.

Revised floorplan
-----------------

The revised tile floorplan is delivered as an ECO on the base's routed top.
It changes the block at its edge alone:

================ ============================ ================================
ports            base                         ECO
================ ============================ ================================
``vec_*``        333 ps outside delay         410 ps outside delay
``arr_feed_*``   east edge, below the free    80.064 um further north, each
                 80 um band                   pin on its layer and in its order
================ ============================ ================================

The feed pins (the 1,026 outputs and ``arr_feed_credit``) move by the
multiple of the M4 and M6 track pitches nearest 80 um, so that every pin stays
on its track and the order along the edge is kept. The RTL, the slices, the
clock tree and the latencies are those of the base, and no register stage is
added. The ECO netlist is proved equivalent to the RTL.

A feed pin's own buffer moves north with the pin where the buffer's input
comes from the north, which makes that input's way shorter. The nets whose
pins moved are routed again, and a timing repair may then add or size
buffers on those nets alone, while every other cell and net is held. At most
4% of the top's cells may be added, removed, moved or resized, and no cell of
the clock tree.

The ECO is built from the base's routed database and has its own sign-off
configuration, ``signoff/lcu_eco.toml``, with the base's locked limits and a
``[frozen]`` table that holds the ports, the logic, the clock tree, the
placement, the pin order and the outline to the base::

    make eco              # the ECO's routed top, from build/lcu/results/6_final.odb
    make final-eco        # and its GDS, with the slices' own
    make signoff-eco      # its sign-off run and its own checks

``ECO_BASE_DB`` names another routed base. The results lie in
``build/lcu_eco/results`` under the base's names (``6_final.odb``,
``.def``, ``.v``, ``.spef``, ``.sdc`` and ``.gds``).

The ECO does not route on the tops of this revision. On ``t54`` (run
``e17``, ``runs/eco_e17.rst``) the moved band leaves 4,366 tracks of overflow
in the ECO's incremental global route, tightest near (343.1, 269.0) um, east
of the slices at the south end of the band, where the read issue's cells and the base's own wires fill the
east margin; the detailed route rests at 5,870 violations, and at 5,182
after the routed repair. The round goes on to its GDS with those faults,
extracted as they stand, and its sign-off counts them: the whole run
``e17s`` reads 6,234 routing violations, 9 failing DRC rule items and 336
LVS shorts, all in the east margin, and the moved feed outputs miss setup
at SS by 85.3 ps over 338 of 2,229 ends (``runs/signoff/lcu_eco_e17s.txt``). The revised floorplan
therefore has no deliverable layout on this RTL, and the last ECO layout
without router faults is that of release 1.1 on the previous RTL.
