Top, reset synchronizers' scan bypass
=====================================

The crossing check of run ``t05`` found 3,920 paths from core_rst_n and
axi_rst_n to registers beside their synchronizers in mode ``func``::

    fail unlisted/func: 3920 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to
    u_desc_queue.write_index[2] (core_clk), core_rst_n (asynchronous) to u_wr_gen.valid (core_clk).

Each synchronizer ended in ``scan_mode ? rst_in_n : second``. Its second flop
is low whenever its reset input is, so synthesis was free to merge the
multiplexer with the logic behind it into a term that still reads the reset
pin, and case analysis on scan_mode cannot cut that term. A multiplexer kept
whole as a module of its own was not enough either: synthesis mapped it to
an OA222 cell with the consensus term ``test_in | function_in``, which passes
the reset pin with scan_mode at 0 as well.

The bypass is now ``lcu_scan_mux``, two AND terms on kept nets and an OR, and
synthesis keeps the module whole (``SYNTH_KEEP_MODULES``). It maps to an
inverter, two AND2 and an OR2 in each synchronizer. The synthesis-only SDC,
which cut the setup paths from the reset pins because of the merged term, is
gone, and synthesis reads ``lcu.sdc``. Without those cuts synthesis gates the
top's clocks as it does the slice's.

The sign-off configuration lists the reset crossings of mode ``func`` into the
synchronizers' flops, and the bypass of mode ``shift`` with its reason.

Results
-------

The crossing check ran alone on the synthesized top, linked by ``openroad``
and written to a database for a trial copy of the configuration (files
changed, entries as committed).

=================================== ================ ==============
figure                              before           after
=================================== ================ ==============
func crossings outside an entry     3,920 (``t05``)  0
same, old RTL with the new entries  3,916
crossings items passed              1 of 2 (``t05``) 7 of 7
top cells, synthesis, no macros     50,916           44,092
clock gates at the top              0                370
synthesis estimate of 833 ps        met by 1 ps      met by 10 ps
=================================== ================ ==============

The figures before are from ``t05`` and from synthesis of the same RTL with
the old SDC. The old RTL synthesized from ``lcu.sdc`` gives 44,205 cells and
misses 833 ps by 82 ps on axi_rst_n to axil_rvalid, through the merged term.
The old RTL with the new entries fails the crossing check, as it must.

Checks on the new RTL and its synthesized netlist:

=================================== =========================================
check                               result
=================================== =========================================
twelve bench runs                   pass
``bench_bad_reset_bypass.sed``      caught by ``resets``: AXI ready at the
(bypass tied off)                   first edge after the AXI reset with
                                    scan_mode at 1
``signoff --only`` bench,           bench 16 of 16 items, lines 99.52%,
coverage, mutants                   branches 99.84%, mutants 100% and
                                    90% in control logic
``make xcheck``                     pass
``make xcheck-netlist``,            pass, and ``xcheck-netlist-bad`` fails on
synthesized top, routed slice of    aw_held as it must
``s04``
``signoff --early``, synthesized    lock, sdc, constrained and exceptions pass
top
``signoff --only`` lock, design,    pass, 44,092 cells
size
``make equiv-synth-top``            equivalent in about 30 s, slices and
                                    staging macros compared at their pins,
                                    both resets low, pulses on clocks and
                                    resets not looked for
=================================== =========================================

The top had no make target for equivalence, and ``equiv-synth-top`` is new.
It fails, as it must, on a copy of the netlist whose bypass has an AND2 in
place of its OR2.

The placed top of this RTL (run ``b01``, ``make place-top`` against the
views of the routed slice of ``s04``) passes the crossing check too, 5 of 5
items, judged by a trial copy of the configuration whose DEF is the placed
one. Mode ``shift`` is not searched there, because the command takes a
stitched layout's shift mode to shift chains only. The placed top has 69,774
cells, 16.6% of them SLVT, and a worst setup slack of +11.8 ps by the flow's
own timing, against 78,373 cells, 21.5% and +0.1 ps for the placed layout of
``t05``. ``make check-floorplan-top`` passes on it, and so does
``make xcheck-netlist`` on a netlist written from it.

Clock gates at the top
----------------------

The synthesis-only SDC had kept the top free of clock gates: with its false
paths to every register's data pin, synthesis took no enable for a gate.
Run ``b01`` went on through the clock tree, and a trial ``b02`` took the
same RTL, synthesized with the old SDC and so without gates, through the same
steps against the same slice views.

==================================== ==================== ==================
figure                               ``b02``, no gates   ``b01``, 370 gates
==================================== ==================== ==================
cells, synthesis                     50,916               44,092
cells, placed                        78,618               69,774
worst setup, placed (flow)           -35.6 ps             +11.8 ps
core_clk tree buffers and levels     304, 12              1,303, 15
core_clk latency at SS, largest      448 ps               478 ps
worst setup after the tree (flow)    -71.2 ps, 1,134      -51.1 ps, 440
                                     endpoints            endpoints
hold buffers at the tree             4,656                7,054
cells after the tree                 79,164               74,188
==================================== ==================== ==================

The gates leave the top smaller and nearer its setup target, for a deeper
core_clk tree and half as many hold buffers again. The top keeps them, as
the slice does.

Not yet seen: the crossing check on a routed top, and the top's routing and
hold after routing with the gates.
