Scan shift and reset X checks on the placed netlists
====================================================

The scan chains of the placed slice and the placed top were shifted at gate
level, and the top was run in four states through both resets, on the RTL and
on the placed netlists. The inputs were the slice's placed, scan-stitched
netlist (``3_3_place.v``) and the top of run ``t04``, whose netlist
``make netlist-top`` writes from its database. The four slice instances share
the one slice netlist. The final netlists do not exist yet, so the make
variables were pointed at the placed ones::

  make netlist-top
  make scan-shift-slice scan-shift-top xcheck xcheck-netlist \
    SLICE_NETLIST=build/lcu_slice/results/3_3_place.v TOP_NETLIST=build/lcu/results/3_3_place.v

and the same for each -bad target.

Netlists ran with the kit's cell models (its RVT models, renamed for the LVT
and SLVT cells) and the SRAM models of the bench, at zero delay, with every
register starting at x.

Scan chains
-----------

The trace follows each chain from ``scan_in[k]`` through buffers, inverters,
the SI and QN pins of the scan flops and the slices' own chains to
``scan_out[k]``. Every scan flop lies on exactly one chain, and each top chain
runs through chain ``k`` of slices 0 to 3 and then a stripe of the top's own
flops, as the plan's Test section describes. Since SDFH has only QN, a chain of
odd length inverts.

===== ============ =========== ============================ =========
chain slice flops  top flops   top route                    inverts
===== ============ =========== ============================ =========
0     1385         6885        4 x slice chain 0, 1345 own  both
1     1386         6890        4 x slice chain 1, 1346 own  neither
2     1386         6890        4 x slice chain 2, 1346 own  neither
3     1386         6890        4 x slice chain 3, 1346 own  neither
4     1386         6889        4 x slice chain 4, 1345 own  top only
5     1386         6890        4 x slice chain 5, 1346 own  neither
6     1386         6890        4 x slice chain 6, 1346 own  neither
7     1386         6890        4 x slice chain 7, 1346 own  neither
===== ============ =========== ============================ =========

The slice holds 11,087 scan flops and 581 clock gates, and the top 10,766 of
its own flops, 55,114 in all. With scan_mode and scan_en at 1, a random
sequence 256 bits longer than the longest chain went into every chain (1,642
cycles for the slice, 7,146 for the top). Every chain returned it after exactly
its traced length with its traced inversion, and its output stayed x until
then::

  scan shift: chain 0: 6885 flops, inverting, 262 bits returned, first known at cycle 6884
  scan shift: chain 4: 6889 flops, inverting, 258 bits returned, first known at cycle 6888
  scan shift: PASS, 8 chains

Because every flop is on a chain and every chain shifts, the flops behind each
clock gate were clocked with scan_en at 1. The top's bench drives core_clk and
axi_clk from one net, so the chains that cross from one domain to the other
shift on the same edge.

Reset X check
-------------

The bench holds both resets low from the start for 16 core cycles, releases
core_rst_n and then axi_rst_n 5 core cycles later, runs 64 idle cycles, and
then resets each domain alone for 8 core cycles, asserting and releasing
between edges, as the interface's Resets section allows. Inputs stay idle
(valids, credits and data at 0, the ready inputs at 1, scan_mode and scan_en at
0). From its first rising edge after release, each domain's control outputs
are sampled once every core cycle to the end of the run (148 core and 141 AXI
samples).

============ ===================================================================
domain       control outputs
============ ===================================================================
core         vec_in_tready, vec_out_tvalid, vec_out_tlast, arr_feed_valid,
             arr_feed_last, arr_drain_credit
AXI          axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready,
             axil_rvalid, axil_rresp, axil_irq
============ ===================================================================

vec_out_tdata, vec_out_tkeep, arr_feed_data, axil_rdata and scan_out count as
data and may be x. At the end of the run vec_out_tdata and arr_feed_data were
x in all 1,024 bits and axil_rdata in all 32, on both levels. vec_out_tkeep was
known, and scan_out was known on the RTL and x in all 8 bits on the netlist.

Every control output was known at every sample except axil_bresp, which was x
at all 141 AXI samples on the RTL and on the netlist::

  xcheck: axil_bresp[1]: 141 unknown samples, the first at 20.016 ns
  xcheck: axil_bresp[0]: 141 unknown samples, the first at 20.016 ns
  xcheck: FAIL, 282 unknown samples

The response register ``write_resp`` of ``lcu_axil_regs`` is loaded only on
a write and has no reset, so BRESP stays x from power-up until the first
write. AXI4-Lite leaves BRESP undefined while BVALID is 0, but the check counts
it as a control output, so ``xcheck`` and ``xcheck-netlist`` fail until the
register gets a reset. The RTL was left as it is.

Bad inputs
----------

============================ ====================================================== ==========================================
target                       bad input                                              seen
============================ ====================================================== ==========================================
``scan-shift-slice-bad``     first SDFH in the file with SI tied to 0               trace: chain 4 is broken after 609 flops;
                                                                                    shift: chain 4, 131 of 257 bits wrong
``scan-shift-slice-bad``     first clock gate with its test enable tied to 0        shift: chain 1, 257 of 257 bits wrong,
                                                                                    never known
``scan-shift-top-bad``       SI of the 1st and 5000th top scan flop swapped         trace: chains 1 and 7 end on each other's
                                                                                    output; shift: 2 of 8 chains wrong
``xcheck-bad``               RTL with aw_held's reset line deleted                  axil_awready x at 127 samples
``xcheck-netlist-bad``       aw_held flop fed from its own output through INV       axil_awready x at 129 samples
============================ ====================================================== ==========================================

A shift with the bad netlist runs against the good netlist's chain table, and
each -bad target also requires its check's own failure message, so that a
compile error is not taken for a catch. The -bad X targets require the
injected output to be unknown, which tells them apart from the axil_bresp
miss.

Run times
---------

======================== ========= ==========
target                   time (s)  memory (MB)
======================== ========= ==========
scan-shift-slice         2.5       270
scan-shift-top           8.9       670
scan-shift-slice-bad     5.7       270
scan-shift-top-bad       12 to 16  670
xcheck                   0.1       70
xcheck-bad               0.1       70
xcheck-netlist           2.6       760
xcheck-netlist-bad       1.4       660
======================== ========= ==========

The chain trace takes 2 s of the slice's time and 5 s of the top's.

Verilator
---------

The slice's shift bench was also built in Verilator 5.046 (4 min 27 s with 4
jobs). It builds the kit's edge-triggered primitives as level-sensitive logic,
and chain 0 came back with 129 of 258 bits wrong and no length within 64 of
the traced one matching, so the netlist checks run in the simulator named in
``tools/README.rst``.

Not checked
-----------

* The final netlists, which do not exist yet. Their clock trees add delta
  steps at zero delay. A two-flop case with 40 buffers between the two clocks
  still shifted correctly, but the routed top has not been run.
* Shift at speed or with delays (no SDF), capture, and the reset
  synchronizers' bypass in scan_mode beyond holding the resets inactive.
* Resets held for fewer than 16 core cycles, and other release orders.
