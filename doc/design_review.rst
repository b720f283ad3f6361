Design review
=============

The plan was reviewed by reading the requirements and the plan alone, from
three sides (ordinary operation; limits, errors and mode changes; budgets),
and a second time later with new cases. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers
it. Rows R1 to R11 come from the first review, S1 to S6 from the second, P
rows from faults found while the design was built, and T rows from the review
of the corner turn. The bench runs are named
as in ``designs/lcu.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - INT8 NCHW to NHWC: each input beat gives one byte to each of 128
       blocks, which no network setting places; a read-modify-write of
       single blocks in the single-port staging macro allows one piece a
       cycle, 16 bytes a cycle against the floor of 64
     - high
     - corner turn ahead of the write network: a group of up to 8 beats is
       written to staging rows, read back into a 32-block corner-turn
       register in each slice and released as whole blocks; transposing
       tensors arrive in such groups
     - bench ``transpose``; ``workload`` figure ``gather_bytes_per_cycle``
   * - R2
     - drain direction: ``vec_out_tready`` low for one cycle while the output
       register captures every cycle loses a beat and changes TDATA under
       TVALID, with seven beats in flight behind it
     - high
     - an output queue of 10 beats at each slice's vector edge; drain reads
       start only against free entries; TREADY only moves the read pointer
     - bench ``stalls`` (random TREADY, stability assertion)
   * - R3
     - a piece completing a block in bank b is written at W6 while a whole
       block two beats later is written at its W4, in the same cycle and the
       same single-port macro
     - high
     - whole and completed blocks are written at the same stage (W6); one
       write slot a bank lane a cycle; a whole block drops any table entry
       with its tag
     - bench ``hazards``
   * - R4
     - a slice sees its table fill at W4 while tready can drop two cycles
       later, with up to 24 new entries committed; two pieces in one slice
       need two staging accesses in one cycle
     - high
     - admission against per-bank-lane credits, debited at acceptance for the
       pass's worst case and returned by the slices; pieces are held in the
       tables' own registers, not in staging
     - bench ``merge_full`` at ``MERGE_DEPTH`` 16, the chosen depth; the
       same run passed at 32 before the depth was chosen
   * - R5
     - core_rst_n alone clears only the queue's read pointer, so popped
       descriptors run again; axi_rst_n alone leaves stale entries; a
       synchronous ready accepts a beat in reset
     - high
     - either reset empties the whole queue; pushes get SLVERR while the core
       is in reset; every ready and credit is gated by its domain's
       asynchronously asserted synchronizer output
     - bench ``resets``
   * - R6
     - sign-off holds port registers within 5% of the period of the mean
       arrival, which a tree with 100 ps of spread fails; the crossing check
       treats the two clocks as unrelated unless told
     - medium
     - a 35 ps port-register window for each level's tree; ``related_clocks``
       in the top's configuration
     - sign-off ``clocks`` at each level; ``crossings`` at the top
   * - R7
     - the top's IR share: the macros draw 192 mW on about 0.115 mm2, so one
       feed point a bump at 40 um drops about 1.8% from the macros alone
     - high
     - feeds are M9 strap segments under 16 um pads on a 40 um pitch for each
       rail; limit shared as 2.4% top and 0.6% slice; judged at TT
     - sign-off ``ir`` at both levels
   * - R8
     - the slice's west edge carried about 1,500 pins on 80 um, and the
       staging macro's inputs need hold buffers that do not fit in the gap
     - high
     - a pin budget for each slice edge; address pins on the north edge of
       the slice's view; staging pins straight across on M4; staging hold
       delay inside the slice by a minimum output delay
     - ``scripts/check_floorplan.py``; top global route
   * - R9
     - column plus slice made the whole die width, leaving no east margin
     - medium
     - the die is sized from its parts with a 10 um east margin
     - ``scripts/check_floorplan.py``
   * - R10
     - shortest exchange path, slice 1 to slice 2: about 80 ps of data delay
       against 44 ps of hold requirement before skew; at 100 ps of skew about
       10,000 hold buffers
     - medium
     - slice clock pins matched within 30 ps at SS and FF; room for hold
       buffers in the middle channel
     - flat timing script, hold at FF
   * - R11
     - a destination 4 bytes into a block makes every beat touch 17 blocks;
       a fixed skew collides the tail with a whole block's bank
     - high
     - the skew is a descriptor field; the head piece of one beat and the
       tail piece of the next meet in one bank lane's table and complete the
       block there
     - bench ``strides``; ``workload`` (misaligned stream)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - a half handed over without a bubble while its last reads wait for a
       credit: the next tile's write lands on unread blocks
     - high
     - the next descriptor's input starts in a half only once the old
       descriptor's reads there have been issued, or at most three are left
       as fast beats that end the descriptor and already hold their credits,
       so they cannot wait; a feed stream pays a cycle at each tile
       boundary, a drain stream about two
     - bench ``stalls`` (feed credits withheld at a tile boundary)
   * - S2
     - INT8 NCHW to NHWC with 20 channels: after 8 channels every table is
       full of half-filled blocks whose bytes come later, and no credit ever
       returns
     - high
     - a flush when admission is blocked with the pipeline empty:
       incomplete entries are read-modify-written into the bank and freed
     - bench ``merge_full``
   * - S3
     - the other domain's reset, asserted asynchronously, is sampled by a
       running clock: pointer bits clear in different cycles
     - high
     - each reset reaches the other domain only through a two-flop
       synchronizer on that domain's clock; a push is a one-cycle pulse that
       its own reset clears, so a reset never looks like a push
     - bench ``resets``
   * - S4
     - NHWC or blocked to NCHW: an output block holds one channel of eight
       pixels, eight bytes from eight input blocks, which the read network
       cannot gather at 64 bytes a cycle
     - high
     - a read-side transpose: gather passes of whole channel blocks fill the
       corner-turn register, and emit passes release single-channel beats
       (T3, T4); sources that are not whole blocks stay slow
     - model ``test_read_transpose_*``; bench ``read_turn``; listed in the
       pending items
   * - S5
     - distinct banks do not guarantee a route, since a block keeps its lane
       across the exchange: two blocks of one slice bound for banks 0 and 4
       need the same lane
     - medium
     - a beat goes in one pass only when the route exists (tested by the
       write and read planners), else in the fewest passes whose lane sets
       share a route; in-row folds in the bank map let a layout choose banks
       with distinct lanes
     - bench ``strides``
   * - S6
     - the corner turn fills the staging port, leaving no cycles for pieces
       of a 20-channel transpose, 40 bytes a cycle at best
     - medium
     - pieces never use the staging port: they are held in the merge tables'
       registers
     - ``workload`` figure ``gather_bytes_per_cycle``

Review of partial write passes
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - a contiguous stream 4 bytes into a block gives one bank lane a tail
       and a head piece of two blocks in every beat, a debit of two; four
       entries and a credit loop of about eight cycles hold it near 16 bytes
       a cycle against at least 64
     - high
     - chained pieces: a tail piece that completes the entry that the last
       head piece into its lane opened is charged nothing, and the slice
       writes that block in the same pass (Merge)
     - bench ``workload`` (misaligned stream, 128.00); no run counts the
       flushes
   * - T2
     - a 12-byte record stride (offsets 0 and 4): lane 12 (block 18) and the
       head of lane 1 (block 2) share bank 2, so lane 12 waits, and the beat
       takes three passes where two would do
     - medium
     - none: touch by block needs row compares for each of the 120 lane
       pairs; the plan states the three passes
     - no bench run; needs a 64-beat write at a 12-byte stride that checks
       the data and the rate
   * - T3
     - a beat with four offsets (stride 10) takes four passes and one with
       eight (stride 13) takes eight, below 64 bytes a cycle
     - medium
     - none: the exchange selects and the merge tables take one offset a
       pass; the plan and the interface state one pass or more for each
       offset
     - bench ``random`` (unaligned strides, data only); no rate check
   * - T4
     - credits checked for the whole beat would never admit a beat with
       overlapping lanes (W_LANE 1) that debits one bank lane 14 times over
       its passes
     - medium
     - admission and debit for each pass, at most two in a bank lane, which
       a table of four always holds after a flush (Merge)
     - no bench run; needs that beat with TLAST, checking the data
   * - T5
     - the flush was described for a blocked input only, so release passes
       of a GROUP 4 transpose that wait for credits would get none
     - high
     - a flush for any pass, input or release, that waits for credits with
       the write pipeline empty, as the write issue unit does; the plan now
       says so
     - bench ``workload`` (channels 16 to 19 in a group of 4),
       ``merge_full``
   * - T6
     - the plan gave two table depths (8 entries at 32, and 16 in Sizes)
     - low
     - the Merge section gives four entries at the chosen depth of 16
     - bench ``merge_full``
   * - T7
     - W_BASE 8Y+4, W_LANE -4: the whole block Y of lane 1 compares at W4
       while the piece of lane 0 opens entry Y at W5, and without a bypass
       the older piece would win at the final flush
     - high
     - the W4 compare sees the allocations of the pass ahead at W5 (the
       merge lane forwards them), now stated in the plan
     - bench ``hazards``; needs that exact beat with TLAST
   * - T8
     - the plan gave no size for the top's pass planner (pair flags, lane
       choice, a second bank plan)
     - low
     - synthesized, and the figure stands in Sizes and margins
     - top synthesis

Found during the build
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - a staging row holding piece data cannot be updated in place (single
       port, no write mask), so a merge needs a read and a write a piece
     - high
     - piece data in the merge tables' registers (see S6, R4)
     - bench ``merge_full``
   * - P2
     - a partial TKEEP on an ordinary input beat turns a whole block into a
       piece that no credit covers, and overflows a table
     - high
     - TKEEP is used only on a descriptor's last input beat, whose blocks are
       all debited as pieces
     - bench ``strides`` (last beats with partial keep)
   * - P3
     - a vector output queue whose head is a register needs TREADY to fan
       out into 1,024 flops in one cycle
     - medium
     - the queue head drives the pins through the read-pointer multiplexer,
       and TREADY only moves the pointer
     - bench ``stalls``
   * - P4
     - with the vector handshake pins at the north end of the west edge,
       vec_in_tvalid and vec_out_tready cross 400 um to reach the registers
       that they act on in the cycle they arrive, and the top missed 833 ps
       on those paths at placement
     - medium
     - the handshake pins are placed at the middle of the west edge, beside
       the registers that they drive, so that the farthest slice row is half
       the die away
     - runs t03 and t04
   * - P5
     - the array feed pins are packed in a band in the middle of the east
       edge, so half of the 1,024 feed nets run north or south beside it in
       the 10 um east margin, which has about 360 vertical tracks; the top's
       first global route overflowed up to 15 times over there
     - high
     - the east margin is 30 um; the die grows to about 362 by 435 um with
       the slice unchanged
     - top global route

Corner-turn review
------------------

Pixel and read-side transposes were reviewed in the same way before their
RTL was written, with cases worked by hand and checked by a short calculation
of the bank map. Group transposes of GROUP 8 and ELEM16 GROUP 4, the staging
port's cycles, a read-side transpose of whole blocks with suitable masks, and
a half handed over after a read-side transpose were found to hold. The rows
below are the faults and ambiguities. The bench runs that cover them were
written from the specification after this review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - pixel transpose of 20 channels as in the interface's example, with
       masks zero: each released beat reaches banks 0, 5, 10 and 15 four
       times over, takes 4 passes, and the rate falls to 32 bytes a cycle
     - medium
     - the example gives D_SKEW_ROW 0x02010000, which gives every released
       beat of every group in a half 16 distinct banks; the throughput table
       states that the transpose figures need such masks
     - model ``test_pixel_transpose_releases_whole_aligned_blocks``; bench
       ``workload`` (20 channels as one pixel transpose) and ``pixels``
       (masks of zero, data checked)
   * - T2
     - the register half of a pixel transpose is not defined across groups:
       restarting at half 0 each group makes a C = 4 group wait for the one
       before, 43 bytes a cycle
     - medium
     - the half runs on across the groups of a descriptor; a descriptor
       starts at half 0 and its first window waits until every release
       before it is queued
     - bench ``pixels`` (4 channels over 16 groups, then 20 at once)
   * - T3
     - read-side transpose with C not a multiple of 8: 8 gathers for fewer
       than 8 emits give 58 bytes a cycle for 20 channels of a blocked
       source, and an NHWC source of 20 channels starts odd gathers inside a
       block and gives about 6
     - high
     - the interface gives ``128 C / (G W + C)`` and the NHWC figure;
       gathering by pixel pairs would need a second release path and is not
       built; listed in the pending items
     - model ``test_read_transpose_twenty_channels_with_a_short_window``;
       bench ``read_turn`` (rates of NHWC and blocked sources)
   * - T4
     - the plan calls a gather an ordinary read pass, which would take a feed
       credit, so the array's count of beats and credits would part
     - medium
     - gathers take no credit or queue entry and follow the emits before
       them at once, so with gathers of one pass each a beat is at the pins
       8 cycles after its credit even with one credit at a time (a directed
       run saw 8); gathers read in several passes delay a window's first
       beat, which the interface states
     - bench ``read_turn`` (one credit after each beat)
   * - T5
     - 84 channels in chunks of 64 and 20: odd pixels start 4 bytes into a
       block, so every window of them is two pieces and about 128 blocks a
       group stay open, about 33 bytes a cycle; pieces are not only at chunk
       edges
     - high
     - whole blocks in chunks only for pixel sizes that are a multiple of 8
       bytes; other sizes above 64 bytes go to a padded destination, and the
       plan gives the figure
     - model ``test_pixel_transpose_in_chunks_of_a_wide_tensor`` (72
       channels); bench ``pixels`` (72 and 84 channels)
   * - T6
     - the hazard table lacks a read-side transpose that follows a transpose
     - low
     - row added: no wait, since its first gather follows its own last bank
       write
     - bench ``turn_order``
   * - T7
     - a group transpose with masks zero releases over 32 cycles, and the
       next group's reads from cycle 24 would overwrite blocks not yet
       released; the plan states the interlock for pixel transposes only
     - high
     - the first staging read of a group waits until the group before has
       queued its last pass, as the transpose issue does; now stated
     - bench ``turn_order`` (released beats of four passes); bench
       ``transpose``
   * - T8
     - PIXELS without TRANSPOSE, GROUP 0 or above 8, and a write count that
       is not a multiple of C have no stated outcome
     - low
     - PIXELS without TRANSPOSE has no effect; the other values keep the
       rules that the descriptor must meet and are not refused, because the
       count is a product of four fields
     - model ``test_refused_descriptors``; bench ``turn_fields``
   * - T9
     - 1,500 more cells would lift the slice's start utilization to about
       48% in the locked outline of 279.9 by 89.6 um
     - medium
     - not fixed: synthesis gives 6,303 um2 of cells against 5,986, so 48.3%
       at start in the outline (pixel transposes alone about 47.5%), or a
       core 7.6 um wider at 47%; listed in the pending items
     - slice synthesis, ``runs/corner_turn.rst``
   * - T10
     - the register table does not say which bits of D_SKEW_ROW and
       D_SKEW_LOW hold which mask
     - low
     - field table added
     - model ``test_bank_of_low_fold``
   * - T11
     - the flush is stated for blocked admission with the pipeline empty,
       which could be read to leave out release passes that wait for credits
       while the corner turn holds the input
     - medium
     - the write issue raises the flush when any pass, input or release,
       waits for credits with the pass queue empty; the old 20-channel
       transposes in groups of 8, 8 and 4 completed on it
     - bench ``workload``, ``merge_full``
   * - T12
     - found by the bench after the RTL: a BF16 pixel transpose of 12
       channels over 8 groups took input at 63.02 bytes a cycle, because
       its windows of 4 staging cycles in two halves left each window
       waiting for the release of the one two before
     - medium
     - two-byte windows use the register's four quarters and wait for the
       window four before; 68.27 bytes a cycle
     - bench ``pixels``
