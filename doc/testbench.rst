Testbench
=========

The testbench ``tb/lcu_tb.sv`` drives every port of ``lcu`` and checks it
against a model of the tile buffer that is written from the interface
document. Each descriptor's input beats are filled with random data, the
model works out its output beats, and a monitor on the rising edge compares
every feed and ``vec_out`` beat byte for byte, together with TKEEP and the
last flags. Bytes that no input byte of the same descriptor wrote are not
compared. The monitor also holds the handshakes to the interface: no feed
beat without a credit, no drain beat beyond its grants, ``vec_out`` stable
under backpressure, no ready or credit in reset, and no input of one
direction while the other still has output to send. The bench's model is
held to the reference model ``model/lcu_model.py`` by the vector runs, which
check the model's output against files that the reference model wrote before
they check the design.

The bench reaches only the ports. Three assertions in the sequencer stand
for the hand-over flags, which the ports do not show: once the read issue's
registered closing flag is set, the open descriptor's last read must issue by
the second edge after it, unless it issued in the cycle before, and every
hand-over of a half must be the one that the write issue's merged flag of the
same cycle gives. A failed assertion fails the run.

A run is chosen by ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. The simulator stops at the first failed check. Figures are
printed as ``FIGURE name value``.

Runs
----

The sign-off command takes at most twelve runs, which are those of
``designs/lcu.json``. ``tests/run_bench.sh`` builds the bench once and runs
those twelve and the runs below them. ``tests/run_depth16.sh`` builds the
bench at merge depths 16 and 40, and runs ``merge_full`` at 16 and
``group_rates``, ``masked_misaligned_writes``, ``shared_block_groups``,
``falling_group_rates``, ``misaligned_any_masks``, ``misaligned_rate_rows`` and
``merge_before_input`` at both.

============================ ============================================================
run                          checks
============================ ============================================================
``workload``                 stream, gather and feed latency figures (see below), with the
                             data of every tile, and at most three cycles between the input
                             of one feed tile and the next
``stalls``                   random gaps on every port, feed credits withheld, ``vec_out``
                             held off with every queue entry holding a last beat in turn, and
                             a tile's last read waiting for its credit or for output queue
                             room while the tile after next waits for its half
``hazards``                  one block written by back-to-back beats, a piece completing a
                             block ahead of whole blocks in the same bank, overlapping
                             blocks inside a beat, contiguous streams in row passes under
                             bank masks, and a lone head piece completing an open tail
                             piece in a bank lane that also holds an open head piece, which
                             a later pass completes
``merge_full``               full merge tables and the flush, down to the last entry
``resets``                   each reset alone in mid-traffic, the first access after each,
                             and scan mode
``transpose``                group transposes, INT8 and BF16, every GROUP, one pixel and
                             one read-side transpose of each element size, and BF16 pixel
                             windows whose beats take four passes or more
``strides``                  misaligned, channel-block and row strides, unroutable beats,
                             reads in which each of lanes 0 to 14 has its head ride in the
                             pass of the lane above, misaligned writes to rows with row bit
                             5 set, and one-pass shapes at a beat a cycle
``axil``                     registers, strobes, the queue, interrupts, split writes and
                             refused pixel transposes
``vectors``                  cases of the reference model (``model/make_cases.py``)
``random``                   random descriptors and port rates, seeds 1 to 3
``write_passes``             two and four offsets a beat, packed 10, 12 and 13-byte record
                             strides, lanes a byte apart, a piece of a block ahead of the
                             whole block from the next lane
``pixels``                   pixel transposes of 2 to 64 channels, chunks of 72 and 84-channel
                             tensors (INT8 and BF16), and their input rates
``read_turn``                read-side transposes to NCHW from NHWC and from 16 and
                             32-channel blocks (INT8 and BF16), their output rates, and
                             window latency with one credit after each beat
``turn_order``               write-side and read-side turns back to back in both orders and
                             both directions, halves changing hands between them, released
                             beats of four passes, and releases that wait for credits
``turn_fields``              the turn fields of D_CTRL, descriptors that must be refused,
                             and fields that must change nothing
``vectors`` with             pixel and read-side cases of the reference model
``turn_vectors``             (``tests/make_turn_cases.py``)
``drain_late``               drain beats answered from 1 to 60 cycles after their grants
``axi_short_reset``          IRQ_STATUS, DONE_COUNT and ``axil_irq`` after AXI resets of 1
                             to 8 AXI cycles
``group_rates``              input rates of group transposes with GROUP 1 to 7, and 1 to 3
                             with ELEM16
``drain_groups``             input rates of GROUP 8 transposes in both directions
``partial_reads``            output rates of contiguous reads from inside a block
``nhwc_blocks``              NHWC of 32 channels to 16-channel blocks and back with PAIRS,
                             both directions
``masked_partial_reads``     output rates of contiguous reads from inside a block under
                             bank masks
``masked_misaligned_writes`` input rates of contiguous writes to a misaligned destination
                             under bank masks
``shared_block_groups``      group transposes whose groups write pieces of the same blocks
``falling_group_rates``      input rates of group transposes with GROUP 1 to 7 to falling
                             rows, and of GROUP 1 in column order, both directions
``misaligned_any_masks``     input rates of contiguous writes to a misaligned destination
                             under further bank masks, from the first block of a row and
                             from inside a row
``misaligned_rate_rows``     input rates of contiguous writes to a misaligned destination
                             from five fixed starts and pairs of masks, with TKEEP all ones
``handover_loss``            cycles lost at the hand-overs of a half in streams of twelve
                             tiles, both directions
``merge_before_input``       the data of a descriptor from inside a block that is pushed
                             behind whole-block descriptors while the input is held off
============================ ============================================================

The array model answers each drain grant at the earliest in the cycle after
the one in which the grant was seen, or later where a run sets a delay.

Checks of the new runs
----------------------

Every descriptor's data is checked as above. The runs also check the
following.

============================ ==============================================================
run                          check
============================ ==============================================================
``write_passes``             Each stream of beats is issued alone at full input rate. Between
                             its first and last input beat it takes at least as many cycles as
                             its beats have offsets. A stream of whole blocks in four banks a
                             beat takes no more than the planned passes and one plan cycle for
                             each split beat. The planned passes are worked out in the bench
                             from the pass rule and printed beside the cycles a beat.
``pixels``                   Four channels over 16 groups followed at once by 20 channels over
                             the 12 groups of a half, and 12 channels in INT8 and BF16, take
                             input at 64 bytes a cycle or more. Every released beat of these
                             reaches 16 distinct banks in a routable order.
``read_turn``                Aligned sources whose channels fill every window give 64 bytes a
                             cycle or more at the array pins, and a 32-channel block of 20
                             channels gives at least ``128 C / (8 W + C)``. With one credit
                             after each beat, every beat comes 8 cycles or less after its credit
                             where each gather beat goes in one pass, and every beat but the
                             first of a window elsewhere.
``turn_order``               A descriptor with a write-side turn takes no input while a feed
                             read-side turn before it has output beats left, or while a drain
                             read-side turn has more than the 10 beats that the output queue
                             holds. Such input stays stopped for 400 cycles while credits or
                             ``vec_out`` are withheld.
``turn_fields``              D_CTRL reads back PIXELS, CHANNELS and RD_TRANSPOSE under strobes.
                             Each refused combination is answered SLVERR, sets PUSH_ERROR and
                             leaves the queue empty, while the largest accepted channel counts
                             run.
``drain_late``               A drain pixel transpose of 32 one-byte channels completes with its
                             data when the array answers each grant 1, 14, 15, 16, 20, 30, 44 or
                             60 cycles after it. Wider pixels, BF16 windows, group transposes,
                             plain drains and drain read-side transposes complete with answers
                             15 to 75 cycles late.
``axi_short_reset``          Each pass sets DONE and TLAST_ERROR by a two-beat feed tile whose
                             last beat has TLAST 0 and PUSH_ERROR by a push with TRANSPOSE and
                             RD_TRANSPOSE, then asserts ``axi_rst_n`` for 1, 2, 3, 4 or 8 AXI
                             cycles, 100 ps after a core_clk rise with ``axi_clk`` rising or
                             falling or 100 ps after a core_clk fall. IRQ_STATUS and DONE_COUNT
                             must read 0 from the first read after the release, and
                             ``axil_irq`` must stay 0 for 40 cycles after DONE_IRQ_EN and
                             ERR_IRQ_EN are set again.
``group_rates``              Transposes of 16 groups with GROUP G from 1 to 7, and of two-byte
                             elements with GROUP 1 to 3, contiguous on both sides so that every
                             released beat reaches 16 distinct banks, take input at
                             ``128 G / (G + 8)`` bytes a cycle or more. A group every G + 8
                             cycles spans 15 (G + 8) + G cycles from the first to the last
                             input beat, and the floor allows 8 cycles more over the 16 groups,
                             3 to 6 percent of the span.
``drain_groups``             GROUP 8 transposes of the same shape take input at 64 bytes a cycle
                             or more in both directions, with each drain beat answered in the
                             cycle after its grant.
``partial_reads``            Contiguous reads of 64 beats from R_BASE 1 to 7 give 64 bytes a
                             cycle or more at the output in both directions.
``nhwc_blocks``              The case of 32 one-byte channels and 128 pixels with the
                             registers that the interface gives, to blocks and back, feed and
                             drain, is free of bank conflicts with a route on every beat of
                             both sides and takes input at 128 bytes a cycle.
``masked_partial_reads``     A contiguous tile at address 0 is read as 64 beats from R_BASE
                             1 to 7, 9, 15, 63 and 121 in both directions, under D_SKEW_ROW
                             0x01010101, 0x0F0F0F0F and 0x08040201, D_SKEW_LOW 0x3F alone,
                             D_SKEW_ROW 0x01000100 with D_SKEW_LOW 0x3F, and D_SKEW_ROW
                             0x00010000 with D_SKEW_LOW 0x08. Each read gives 64 bytes a cycle
                             or more, counted as 8192 bytes over the cycles from its first to
                             its last output beat at the pins, both included. Under 0x01010101,
                             and under 0x01000100 with 0x3F, both parts of lane 15 of every
                             beat lie in one bank. Eight more reads, in both directions, fold
                             the rows so that the blocks of one row meet those of the next in
                             many banks: D_SKEW_ROW 0x9530FCD9 from R_BASE 50, 0xC1FB0CF7
                             with D_SKEW_LOW 0x3F from R_BASE 36, and six masks and bases drawn
                             at random (the table in the run).
``masked_misaligned_writes`` A contiguous input of 128 beats to W_BASE 1 to 7, read back from
                             the same addresses, takes input at 64 bytes a cycle or more in
                             both directions, under D_SKEW_ROW 0x00000001, D_SKEW_LOW 0x01
                             alone, D_SKEW_ROW 0x02010000, and D_SKEW_ROW 0x00010000 with
                             D_SKEW_LOW 0x08. The rate is counted as 16384 bytes over the
                             cycles from the first to the last input beat, both included.
``shared_block_groups``      NCHW to NHWC transposes write several groups into one destination
                             whose pixel size is not a multiple of 8 bytes: 6 one-byte channels
                             as GROUP 3 and as GROUP 2, 12 as GROUP 4 and as GROUP 3, 14 as
                             GROUP 7, and 5 in one group, then 6 two-byte channels as GROUP 3
                             and as GROUP 2, 2 as GROUP 1, and 3 in one group. In three more the
                             groups overlap, and the later group's bytes win. The pieces of a
                             block come from neighbouring lanes, consecutive released beats and
                             later groups, and the whole destination is read back and compared.
                             A block written whole over bytes that the descriptor wrote before
                             fails the run. The descriptors run back to back in both
                             directions.
``falling_group_rates``      Transposes of 16 groups with GROUP G from 1 to 7 whose released
                             beats fill rows 127 down to 0 (W_BASE 16256, W_STRIDE1 0x7F80),
                             and of GROUP 1 whose released beats go in column order (W_COUNT
                             0x070F, W_STRIDE1 1024, W_STRIDE2 0x4480), take input at
                             ``128 G / (G + 8)`` bytes a cycle or more in both directions, with
                             the floor of ``group_rates``. No piece goes to a block that an
                             earlier input of the descriptor wrote, so each can be written
                             whole in whatever order the rows come.
``misaligned_any_masks``     A contiguous input of 128 beats, read back from the same
                             addresses, takes input at 64 bytes a cycle or more in both
                             directions from W_BASE 135 under D_SKEW_ROW 0x02010000 with
                             D_SKEW_LOW 0x06, from W_BASE 343 under 0x39EAF170 with 0x2D, from
                             W_BASE 2 under 0x60B19D97, from W_BASE 318 under 0xB950C614
                             with 0x3E, 415 under 0x02010000 with 0x24, 390 under 0x5FDCC877
                             with 0x21 and 515 under 0x2B931AA6 with 0x0D, and under ten
                             pairs of masks drawn from a fixed seed. The drawn starts lie in
                             turn in the first block of a row and in a later block, 1 to 7
                             bytes into it. The figure names give the masks and W_BASE of
                             each. The rate is counted as in ``masked_misaligned_writes``.
``misaligned_rate_rows``     A contiguous input of 128 beats with TKEEP all ones, read back
                             from the same addresses, takes input at 64 bytes a cycle or
                             more in both directions from W_BASE 343 under D_SKEW_ROW
                             0x39EAF170 with D_SKEW_LOW 0x2D, 318 under 0xB950C614 with
                             0x3E, 415 under 0x02010000 with 0x24, 390 under 0x5FDCC877
                             with 0x21 and 515 under 0x2B931AA6 with 0x0D. W_BASE 390 and
                             515 start in the first block of a row, the others inside a row.
                             D_CTRL holds DRAIN alone, where the other plain shapes also
                             set GROUP 8. The rate is counted as in
                             ``masked_misaligned_writes``.
``handover_loss``            Twelve tiles of 256 contiguous beats pushed back to back, all
                             feed and then all drain, lose at most 11 cycles over the 11
                             hand-overs in feed and at most 22 in drain. The loss is the
                             number of cycles from the first input beat to the last, both
                             included, less the 3072 beats.
``merge_before_input``       With ``vec_in`` held off, a feed descriptor of three whole beats
                             from address 0 is pushed, and then one of two beats to W_BASE
                             0x7663 that is read as three beats from R_BASE 0x7660. The first
                             beat is taken 5 to 12 cycles after the edge of the second push
                             response, and a beat is offered in every cycle from then on. The
                             three whole beats must be taken back to back from that edge, and
                             the other two must follow with at most one cycle between. Each
                             delay is played with the whole beats in half A and in half B.
                             Sixteen rounds from a fixed seed then push one to three
                             whole-block descriptors of 1 to 16 beats and one of 1 to 3 beats
                             from inside a block, and hold the input for 5 to 12 cycles. Each
                             descriptor from inside a block is given input that differs in
                             every byte from what its half held at the same address, so that
                             old content read in place of a piece fails the data check. Drain
                             is not played, because only a feed descriptor's whole last beat
                             counts as merged on acceptance.
============================ ==============================================================

The rate runs take each shape alone, with a beat offered on ``vec_in`` in
every cycle, feed credits and ``vec_out_tready`` given whenever the interface
allows, and each drain grant answered in the next cycle. They print the
figure of every shape before they fail on the shapes below their floor.

Figures
-------

==================================== ===================================================
figure                               meaning
==================================== ===================================================
``stream_bytes_per_cycle``           lower input rate of the feed and drain streams of
                                     conflict-free tiles, six tiles each
``gather_bytes_per_cycle``           lowest of: the input rate of a 20-channel pixel
                                     transpose, of INT8 NCHW to NHWC transposes with
                                     GROUP 1 to 8 and of a contiguous stream 4 bytes
                                     into a block, the output rate of INT8 NHWC (64
                                     channels) and 16-channel blocks (32 channels) to
                                     NCHW and of contiguous reads from R_BASE 1 to 7 in
                                     both directions, and the rate of INT8 NHWC (20
                                     channels) to NCHW over six chunks, from its first
                                     input beat to its last output beat
``feed_latency_cycles``              longest time from a feed credit to its beat, both
                                     seen at the pins, with the tile already written
``write_cycles_per_beat_NAME``       cycles between the first and last input beat over
                                     the beats between them (``write_passes``)
``write_passes_per_beat_NAME``       passes of the same beats by the pass rule
``pixels_*_bytes_per_cycle``         input rate of a pixel transpose alone
``nchw_from_*_bytes_per_cycle``      output rate of a read-side transpose alone
``groupG_bytes_per_cycle``           input rate of a group transpose with GROUP G
``groupG_bf16_bytes_per_cycle``      the same with two-byte elements
``group8_*_bytes_per_cycle``         input rate of a GROUP 8 transpose, each direction
``partial_read_*_bytes_per_cycle``   output rate of a read from R_BASE 1 to 7
``masked_read_*_bytes_per_cycle``    the same under bank masks, named by direction,
                                     D_SKEW_ROW, D_SKEW_LOW and R_BASE
``masked_write_*_bytes_per_cycle``   input rate of a contiguous write to a misaligned
                                     destination under bank masks, named by direction,
                                     D_SKEW_ROW, D_SKEW_LOW and W_BASE
``misaligned_row_*_bytes_per_cycle`` the same in ``misaligned_rate_rows``
``falling_groupG_*_bytes_per_cycle`` input rate of a group transpose with GROUP G to
                                     falling rows, each direction
``column_group1_*_bytes_per_cycle``  the same with GROUP 1 in column order
``handover_*_lost_cycles``           cycles lost over the 11 hand-overs of a stream of
                                     twelve tiles, each direction
``handover_*_bytes_per_cycle``       input rate of the same stream
``*_to_*_bytes_per_cycle``           input rate of NHWC to and from 16-channel blocks
==================================== ===================================================

Input rates run from the first to the last input beat of a descriptor, and
output rates from its first to its last output beat at the pins.

Reference vectors
-----------------

``tests/make_turn_cases.py`` writes ``tests/cases/turn_vectors_*.hex`` from
the reference model, and ``--check`` fails when the files differ from what the
model now gives, which ``tests/run_bench.sh`` runs first. The generator shapes
of the pixel and read-side transposes are the bench's own, so the two models
are compared on the descriptors that the runs use.

Faulty RTL
----------

``tests/run_bench_bad.sh`` (``make bench-bad``) builds the bench on copies of
the RTL with one fault each, made by the sed scripts
``tests/cases/bench_bad_*.sed``, and passes only when the named run fails.
The cases for the corner turns are these:

================================ ================== ===========================
fault                            run                file
================================ ================== ===========================
a transpose not held behind an   ``turn_order``     ``lcu_sequencer.sv``
earlier read-side transpose
BF16 pixel windows released as   ``transpose``      ``lcu_write_issue.sv``
four beats
pixel transposes of any channel  ``axil``           ``lcu_axil_regs.sv``
count accepted
a window fill that also writes   ``transpose``      ``lcu_corner_turn.sv``
a byte of another quarter
================================ ================== ===========================

Among the cases for the write planner, ``bench_bad_later_leader`` lets lane 3
always share the leader's pass in the picks of a beat's later passes only; the
``split_pairs`` shape of ``strides`` catches it by the pass bound.

``bench_bad_fresh_row`` reads the bits of the written blocks as clear at the
first pass of every beat, not only of the descriptor, so that a piece of a
block that an earlier group wrote is written whole over that group's bytes.
``shared_block_groups`` catches it by the data it reads back.

Two cases cover the open pieces of the merge tables and the heads that ride
in the read path. ``bench_bad_open_head`` lets a lone chained head piece clear
the chain marks of every bank lane, so that the next tail piece does not write
the block that it completes, and ``hazards`` hangs on the lane's credits.
``bench_bad_riding_tail`` makes the read bank map of slice 0 give the tail of
a lane that ends its row in a pass with a riding head as well, and ``strides``
catches the overwritten tail bytes in the feed data.
``bench_bad_riding_lane`` does the same in lane 9 of slice 0 alone, which
only the reads whose head rides in lane 9 reach.

``bench_bad_handover_merged`` hands a half over on the merge count alone, as
before the write issue registered its flag ahead, and the assertion on the
hand-over fails in ``workload``. ``bench_bad_closing_early`` raises the read
issue's closing flag on every pass that goes on with a descriptor, and the
assertion on the flag's promise fails in ``workload``. A failed assertion
stops the run without the bench's verdict, which ``tests/run_bench_bad.sh``
counts as caught.

``bench_bad_closing_flag`` holds the read issue's registered closing flag
low. A feed tile that waits for its half to be read then starts its input on
the last read of that half instead of two cycles before it, and ``workload``
fails on the five-cycle gap. ``bench_bad_head_row_bit`` leaves row bit 5 of lane
8's head out of the head row of its bank in the write planners, and the
misaligned writes to row 32 in ``strides`` hang.

``bench_bad_whole_owner`` lets the whole last beat of any descriptor count
the open descriptor as merged, as before the write issue counted its queued
last passes, and ``merge_before_input`` reads older bank content in place of
the second descriptor's first bytes.

``bench_bad_closing_waiting`` raises the read issue's closing flag while the
open descriptor's last read waits for a feed credit or for output queue room.
The assertion on the flag's promise fails in ``stalls``. Without assertions,
``stalls`` fails where the third feed tile takes input into the half whose last
read waits, one credit short.
