Stream and gather rates
=======================

Three RTL changes were made after the freeze at ``077b0f8`` to raise the
rates that the bench's ``workload`` run measures: chained pieces for the
misaligned stream (``2a0f08b``), partial write passes in place of lane passes
(``090b08d``, ``57e9e4a``) and an earlier start of the input at a hand-over
(``429da9e``). Each was measured with the twelve bench runs. The per-cycle
lines below come from ``tests/pass_log.sv``, which binds into the write issue
unit and the sequencer when it is added to the bench's sources
(``BENCH_DEFINES=tests/pass_log.sv tests/run_bench.sh``) and prints when a run
is started again with ``+pass_log``.

Misaligned stream
-----------------

The stream 4 bytes into a block (255 beats) went through in one fast pass a
beat, so lane passes were not the cause. Each beat gives bank lane 0 the tail
piece of block 16i and the head piece of block 16(i+1), a debit of two, while
the other 15 bank lanes take whole blocks. Bank lane 0 has four entries. One
holds the lone tail of block 0 until the final flush and one holds the open
head, so two credits were left, enough for one beat a credit loop. The loop
from push to credit return is eight cycles. After five quiet cycles the flush
started while the returns were still on their way, and its read-modify-write
freed the open head, so the next beat needed two new entries again::

    PASS 13017 push fast debit 00000002 return 00000000 accept 0
    PASS 13018 push fast debit 00000002 return 00000000 accept 1
    PASS 13019 wait credits debit 00000002 return 00000000 accept 1
    PASS 13025 wait credits debit 00000002 return 00000001 accept 0
    PASS 13026 wait credits debit 00000002 return 00000001 accept 0
    PASS 13027 wait flush debit 00000002 return 00000000 accept 0
    PASS 13034 wait flush debit 00000002 return 00000000 accept 0
    PASS 13035 push fast debit 00000002 return 00000000 accept 0

Two beats in 18 cycles gave 14.27 bytes a cycle. The fix chains the pieces
(plan, Merge). The top keeps, for each bank lane, the row of the head piece
that the last fast pass sent there. A following fast pass whose tail piece
has that block and offset is marked chained in that lane (``wp_chain``) and
charged nothing. The slice writes the completed block in the same pass, and
keeps an entry opened by a head piece from the write slot until the next pass
into its lane. Admission still asks for the full debit. Every beat is now
pushed in its own cycle::

    PASS 12856 push fast debit 00000002 chain 0001 return 00000000 accept 1
    PASS 12857 push fast debit 00000002 chain 0001 return 00000000 accept 1
    PASS 12858 push fast debit 00000002 chain 0001 return 00000000 accept 1

The stream now runs at 128.00 bytes a cycle.

Partial write passes
--------------------

A released beat of the 20-channel transpose has lane offsets 0 and 4, and
with masks of zero the four slices put their blocks in the same banks, so
the beat went as 16 lane passes. It now goes as 8 partial passes, lanes
{0, 2}, {1, 3}, {4, 6} and so on, one pair of each offset in each slice::

    PASS 3932 push partial 0005 debit 00000000 chain 0000 return 00000000 accept 1
    PASS 3933 push partial 000a debit 00014050 chain 0000 return 00000000 accept 1
    PASS 3934 push partial 0050 debit 00000000 chain 0000 return 00000000 accept 1

The 192 released beats took 1,536 partial passes. The transpose is still
bound by the merge tables, not by passes. Between cycles 4,000 and 9,300 of
the run, 1,370 cycles pushed a pass, 2,298 waited for a flush and 1,312
waited for credits, because its half-filled blocks wait for the later channel
groups and overflow the four entries. Its rate rose from 3.41 to 3.76 bytes a
cycle. The first partial pass of a beat comes
a cycle after the beat enters the plan stage, which costs 0.11 bytes a cycle
here against a version that kept the pair flags in registers and was 504
cells larger.

Hand-over of a half
-------------------

The input of a descriptor waited for the reads of the one before last in its
half. At the ideal start four read passes were left in the feed stream and
six in the drain stream, against two allowed. The rule now also counts on a
third, a fast beat in the map stage that ends the descriptor, when three
credits are held. The feed stream loses one cycle at each hand-over instead
of two (waits at cycles 386, 643, 900, 1157, 1414). The drain stream is
unchanged: at its hand-overs the output queue has two free entries, so three
reads cannot be reserved::

    HAND 2489 first_read 0 last_read 0 closing 0 start_ok 0 waiting 1 started 0 behind 1 read_issue 1
      read_valid 1 credit_ok 1 feed_credits 0 queue_free 2
    HAND 2490 first_read 0 last_read 0 closing 1 start_ok 1 waiting 1 started 1 behind 1 read_issue 1
      read_valid 1 credit_ok 1 feed_credits 0 queue_free 2

Reserving more than the read pipeline's pass, plan and map stages hold is
not possible, because the pass count of a beat is known only once it reaches
the map stage. A zero-cycle hand-over needs four passes to be counted on in
the feed direction and six in the drain direction.

Figures
-------

Bench figures are from ``tests/run_bench.sh`` (all twelve runs pass at each
step). Cells are from ``make synth-slice`` and ``make synth-top`` in the same
working tree, the top without the slice's view; the base is ``14e55bd``.

================================== ======== ======== ======== ========
figure                             base     chained  partial  hand-over
================================== ======== ======== ======== ========
stream (bench figure)              127.34   127.34   127.34   127.34
feed stream                        127.42   127.42   127.42   127.58
drain stream                       127.34   127.34   127.34   127.34
gather (bench figure)              3.41     3.41     3.76     3.76
misaligned stream                  14.27    128.00   128.00   128.00
INT8 transpose, 8 channels         65.02    65.02    65.02    65.02
feed latency, cycles               8        8        8        8
slice cells                        36,451   36,189   36,151   36,151
slice registers                    11,087   11,135   11,138   11,138
top cells                          50,558   52,786   56,455   56,990
top registers                      10,774   11,146   11,167   11,167
================================== ======== ======== ======== ========

The slice's count moves within the spread of synthesis. The top grows by
12.7%: the chained pieces add about 2,200 cells (row registers of the plan
stage, the chain state and its compares), the pass planner about 3,700 (pair
flags and lane choice for 120 lane pairs, and the bank plan of each partial
pass), and the hand-over rule about 500. Synthesis estimates that both levels
meet 833 ps after repair (the top with 4 ps to spare, the slice with 1 ps,
against 1 ps and 5 ps at the base). Before repair, by ideal clocks, the
top's worst endpoint is now the lane choice of the partial passes (``pick``,
-53.5 ps) and the slice's the bank map's offset register at W1 (-18.1 ps,
against +3.5 ps at the base).

Checks
------

On the last commit the bench, coverage and mutants of the sign-off command
pass at both levels (``--only bench,coverage,mutants``). Coverage is 100% of
lines and branches in the slice, and 99.9% of lines and 99.8% of branches at
the top, where only the AXI4-Lite slave's default case is missed as before.
The mutants reach 29 of 30 and 16 of 20 in the slice, and 28 of 30 and 17 of
20 at the top. One survivor is new: ``with_leader`` stuck at 1 in the lane
choice makes every lane wait for each lower lane that it may not share a
pass with. That only adds passes, and no bench run checks a partial-pass
rate. ``make bench-bad`` catches its three faulty copies, the model's 26
tests pass, and 37 more seeds of ``random`` and 14 of ``stalls`` pass.

The slice with its new port (``wp_chain``) was placed as CI does. The placed,
scan-stitched netlist is proved equal to the RTL, the floorplan and scan
check passes and fails on its bad input, the dead constraint is caught, and
the early sign-off runs of the placed slice and the synthesized top pass. The
placed slice has 48,171 cells at 54% utilization, and its worst path at
placement (-2.6 ps) runs from ``oq_pop`` into the output queue, which these
changes did not touch.

Not checked
-----------

The stream figure stays at 127.34 against 128, set by the drain stream. The
gather figure stays far below 64, set by the 20-channel transpose, whose
flushes come from the table depth. No bench run counts flushes or measures a
partial-pass rate, and none writes a 12-byte record stride or a beat with
more than two offsets (review rows T2 to T4, T7). The changes were not taken
through placement, so their timing rests on the synthesis estimate.
