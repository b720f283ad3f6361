Oxtongue-LCU design plan
========================

The layout converter unit sits in each tile of the accelerator between the
vector unit and the systolic array. It accepts a tensor as 128-byte beats from
one side, writes it into a banked tile buffer in the order that the target
layout needs, and reads it out as 128-byte beats on the other side. It
converts among NCHW, NHWC and blocked layouts with 16- or 32-channel blocks,
at byte granularity, for INT8, FP8 and BF16. One direction runs at a time:
feed (vector unit to array) or drain (array to vector unit).

The block is the top level ``lcu`` and four instances ``u_slice_0`` to
``u_slice_3`` of the hardened partition ``lcu_slice``. It is built in ASAP7
for 1.2 GHz (833 ps) at the slow corner (SS, 0.63 V, 100 C). The ports and
registers are specified in the interface document. This document is the
specification of the implementation: data organisation, units, pipelines,
floorplan, clocking, power and test.

Data organisation
-----------------

A beat is 128 bytes, or 16 blocks of 8 bytes (lanes 0 to 15). A block is one
word of a bank macro. There are 16 logical banks, four in each slice, and each
is doubled for ping-pong into halves A and B. That is 32 ``fakeram_256x64``
macros of 2 KB, 64 KB in total. Slice ``s`` holds byte lanes ``32s`` to
``32s+31`` of every beat, so blocks ``4s`` to ``4s+3`` and banks ``4s`` to
``4s+3``.

Inside a half, a byte address has 15 bits. Its upper 12 bits are the block
address ``d`` and its lower 3 bits the offset ``o``. Bits ``d[11:4]`` are the
row of the bank macro. The bank is ``d[3:0]`` folded with selected address
bits:

  ``bank[i] = d[i] ^ parity(d[11:4] & ROWMASK_i) ^ parity(d[3:i+1] & LOWMASK_i)``

The masks come from the descriptor (D_SKEW_ROW and D_SKEW_LOW). For a fixed
row the fold is a triangular map of ``d[3:0]``, so every row places its 16
blocks in 16 distinct banks and the map is one to one. Masks of zero leave a
contiguous side unskewed. Row folds spread channel-block and row strides over
the banks, and in-row folds (``LOWMASK``) separate blocks that would otherwise
need the same exchange lane.

Write path
~~~~~~~~~~

Lane ``j`` of an input beat goes to byte address ``a_j``, which the write
generator gives. With ``d_j = a_j >> 3`` and ``o_j = a_j mod 8``, the lane's
bytes that fit before the next block boundary form its tail piece in block
``d_j``, and the rest form its head piece in block ``d_j + 1``. After the lane
is rotated by ``o_j`` bytes, byte positions at or above ``o_j`` belong to the
tail piece and positions below it to the head piece.

The network has seven byte-wide levels. Levels 0 to 2 rotate bytes inside a
block. Levels 3 and 4 are 2x2 switches on the block index inside a slice.
Levels 5 and 6 are the cross-slice exchange at the top: for each destination
slice, block lane and byte position, a 4:1 select of the same position in the
four slices. A byte therefore keeps its block lane across the exchange, and a
slice must deliver each of its blocks to the lane of the destination bank
(bank mod 4) before the exchange. A row pass (below) is the exception: its
pieces cross on the lane of their block's low two bits, and the destination
slice moves each byte to its bank lane behind the exchange input register.

A beat goes through in one pass when all its lanes have one offset, the tail
pieces reach 16 distinct banks, the head pieces reach 16 distinct banks, and
in every slice the two switch levels can route both patterns. The switch
condition is that the two lanes of each pair at level 3 need different
destination bit 0, and that the lanes that leave level 3 on the same side
need different destination bit 1. Any other beat is split into partial
passes, one a cycle, each of which carries a set of the beat's lanes.

Two lanes may share a pass when they have the same offset, their tail pieces
go to different banks, their head pieces go to different banks, and, if they
are in the same slice, the switch condition holds for the two of them in both
patterns. Two such lanes never write the same byte. Two lanes touch when a
piece of one goes to a bank that a piece of the other goes to, and only
lanes that touch can write the same byte.

A beat that does not go in one pass is first tried in two. Each slice takes
the first of its eight splits of its four lanes into two sets, its lane 0 in
the first, such that the lanes of each set may share a pass and lanes that
touch are in one set. The slices' sets are then joined by one of the eight
ways to swap the two sets of slices 1 to 3 for which the same holds across
slices: the first that puts lane 15 in the second pass, or else the first.
Lane 15's head piece of a contiguous stream opens the block that lane 0 of
the next beat completes, and a later pass into its bank lane would close it
(see Merge). Where both steps succeed the beat goes in those two passes, and
otherwise in the partial passes below.

A contiguous write descriptor (W_SLICE 32 and W_LANE 8, or W_LANE 16 with
PAIRS, not transposed) never writes one byte from two lanes of a beat, so
touch does not bind the split of its beats. A lane whose tail piece goes to
the bank of another lane's tail piece is kept instead in the set of the lane
below it, and the block that the two lanes share is written whole. Split
the other way, the tail piece would open in the first pass, and only a lone
head piece can complete an open tail piece (see Merge), while the other
lane's tail piece reaches that bank in the second pass.

A beat of such a stream to a misaligned destination writes 17 consecutive
blocks, and exactly one of its lanes ends its row. Its blocks lie in two rows
whose banks can meet more than once, so when it does not go in one pass it
goes in two row passes, as a contiguous read does, and not in the lane
splits above. The first takes the lanes up to the one that ends its row,
which gives its tail piece only; the second takes that lane, which gives its
head piece only, and the lanes above it (``wp_row_pass`` 1 and 2). The
blocks of each pass lie in one row, so in 16 distinct banks under any masks,
and every block but the beat's first and last is written whole; those two
chain with the beats before and after it (see Merge). Routed by bank lane,
such a pass would meet in the switch levels under almost every nonzero
D_SKEW_LOW: the four lanes of a slice write four consecutive blocks, which
start anywhere in a group of four. A row pass therefore routes each piece to
the exchange lane of its block's low two bits, which the four lanes of a
slice hold apart and which the two switch levels reach by a rotation. In a
row the four blocks of one bank slice are a group of four, so no two pieces
of one part meet in a destination slice either, and each bank lane takes its
bytes from the exchange lane of its block. A model of the route over all 64
D_SKEW_LOW values, all pairs of row terms and all 16 starts in a row found
every piece of both passes on its bank lane.

Each partial pass is led by the lowest lane of the beat that is not yet
written. A higher remaining lane joins the pass when it may share a pass with
the leader and, for each lower remaining lane, it may share a pass with that
lane if that lane may share a pass with the leader, and does not touch that
lane otherwise. The lanes of a pass may then all share it, and no lane is
written ahead of a lower lane that could write the same byte, so the higher
block index still wins. A pass always takes its leader, so a beat needs at
most 16 passes. Lanes of different offsets never share a pass, so a beat
takes at least one pass for each offset among its lanes. A beat whose lanes
of each offset could go in one pass, and whose lanes of different offsets do
not touch, takes exactly that many.

Touch is judged by bank and not by block, which keeps the pair flags to bank
compares. Lanes of one offset write the same byte only at one address, so
they touch only when their tail pieces go to one bank. Lanes of different
offsets whose pieces share a bank but not a block touch and wait for
separate passes. With a 12-byte record stride (lane offsets 0 and 4) this
gives a beat three passes where two would do.

The top works out, for every pair of lanes of the beat in the map stage,
whether they may share a pass and whether they touch, and the two-pass split
from these flags, and holds both in the plan stage. It chooses the lanes of
each later pass a cycle ahead of it from the flags and the lanes that remain.
The first pass of a two-pass split therefore follows the beat before at
once, and the first pass of any other split beat comes a cycle after the beat
enters the plan stage. The exchange selects of a partial pass follow from its
own lanes, as for a beat that goes in one pass. Its debit does too, except
that admission asks two credits of a bank taking a tail and a head piece even
when they complete one block, so that no row compare lies on the credit
path. The charge that the credit counter takes counts such a pair as the
block it forms (see Merge). Correctness never depends on the bank map, only
the rate does.

Each bank lane then receives a tail piece and a head piece, which are one
whole block when they belong to the same block and cover all eight bytes.

Merge
~~~~~

The bank macros have no write mask, so a block is only written whole. Each
bank lane of a slice has a merge table of ``MERGE_DEPTH / 4`` entries, four at
the chosen depth of 16 (see Sizes and margins). An entry holds a tag (half and
block address), a byte mask and the 8 data bytes. Pieces merge into the entry
of their tag, with newer bytes winning, and a full mask completes the block.
A pass compares its tags at W4 against the table as the pass ahead of it
leaves the table at W5, so a piece merges into an entry that the pass just
ahead opened, and a whole block drops it.

Each bank lane has one write slot a cycle, at W6. A whole block or a fresh
piece (see below) takes it first and drops any entry with its tag, then the
block that a chained piece completes, then a complete entry. A block
completed while the slot is taken stays in the table until a free slot.

The top admits each pass only against credits for free entries, kept for
each of the 16 bank lanes, which start with one credit for each entry. The
debit of a pass is worked out from the addresses: two for a bank lane that
receives pieces of two different blocks, one for a lone piece or for any
block of the last input beat (whose keep may be partial), and none for a
block that arrives whole. Admission asks for the whole debit. The counter
takes the charge, which is the debit with a tail and a head piece of one
block counted as that block, and less the entries that chained and fresh
pieces do not take. The slices work out the same charge and return a credit
for each charged piece that needed no new entry and for each entry that they
free, less the entries that the top took back when it queued the pass.

A contiguous stream to a misaligned destination writes each block as a head
piece (the positions below the offset) from one lane and a tail piece from
the next lane, in one pass, in the two passes of a split beat, or in two
beats. With four entries and a credit loop of about eight cycles, charging
the first piece of each block until the loop returns it would hold such a
stream to about one beat in eight cycles, so these pieces are chained. The
top keeps two open pieces for each bank lane: the head piece and the tail
piece that the last pass into the lane put there without the other part of
their block, each in an entry of its own, with their rows and the offset of
that pass. A tail piece opens only in a block that the descriptor has not
written (see below), so that its entry is surely incomplete, and stays open
for the next pass only. A later piece that carries the other part of an open
block at the same offset, with a whole keep, is chained in that lane, and the
mark travels with the pass record (``wp_chain``, one bit for
each bank lane of the slice). The slice writes the completed block in that
pass. A chained tail piece beside a head piece of another block is charged
nothing, and the new head piece takes the freed place. A head piece beside a
tail piece of another block is never chained, because the slice completes an
open tail piece only with a lone head piece. Admission still needs
credits for the whole debit, so the table has a free entry for the head piece
while the completed block is written. A lone chained piece is charged nothing
and gives back the credit of the entry that it frees as the pass is queued,
because any pass admitted on that credit reaches the table after the block
is written. The slot leaves an entry opened by a head piece in place until
the next pass into its lane, even when it is complete, and an incomplete
entry opened by a tail piece until the next pass, so that a chained piece
always finds it. It writes no entry in the cycle in which a head piece of the
pass opens it. A lone chained piece closes only the open piece that it
completes. Any other pass into the lane and a pass at another offset close
both, and a flush and the start of a descriptor close all.

Each bank lane also keeps one bit for each of the 256 rows of the half,
4,096 bits in all, which the first pass of a descriptor clears and every
piece of the descriptor sets for its block. An aligned partial piece (a
released block of a group transpose below GROUP 8, or a block of a last input
beat) whose bit is clear goes to a block that no earlier input of the
descriptor wrote, whose other bytes are therefore unspecified, in whatever
order the descriptor visits its rows. Such a fresh piece is marked on
``wp_chain``, which a lone aligned piece never uses otherwise, is charged
nothing and is written whole without a read. Pieces to blocks that the
descriptor has written merge in the table.

When a pass, from the input or from the corner turn, waits for credits with
the write pipeline empty, and at the end of every descriptor's input with
credits out, the top raises a flush. Each bank lane then writes its complete
entries and read-modify-writes its incomplete ones (read the bank word of the
entry's row in the write half, merge the entry's bytes over it, write it
back). A pass debits at most two in a bank lane, no more than a table holds,
so a full table can never stop the input for good, at any merge depth from 16
to 40, and a half never changes hands with pieces left in the tables.

Passes reach the queue of pass records through the pass register and a skid
behind it. The pass register takes the next pass unless it and the skid both
hold one, and the skid takes the pass register's pass whenever it is empty.
These enables, and those of the plan and map stages ahead of them, therefore
come from registers alone, and admission (credits, queue room, flush, the
descriptor start and the release window) moves only the valid flags, the
queue pointers and the credit counters. A pass that is not admitted when the
next one arrives moves into the skid, and the skid is admitted first. The
debit and the marks that set the charge and the refund travel with the pass,
and a flush clears the chain marks in both registers. The chains of each
bank lane are updated as a pass enters the pass register, which is the order
in which the passes are queued.

The data of partial blocks is held in the merge table's own registers. The
staging macros are single-port and have no write mask, so a staging row could
only take one piece a cycle by a read and a write, which is slower than the
pieces arrive. The staging macros serve the corner turn alone.

Corner turn
~~~~~~~~~~~

An INT8 transpose gives each input beat one byte to each of 128 blocks, which
no network setting can place. The corner turn regroups such data. Each slice
has one corner-turn register of 32 blocks (2,048 bits) and the staging macro
beside it (64 rows of 32 bytes). A fill writes a 32-byte fill word into one
byte position of every block (two adjacent positions of 16 blocks for
two-byte elements), and a release index ``i`` gives blocks ``4i`` to
``4i+3``, one to each of the slice's four lanes. The register serves the
write side or the read side, one descriptor at a time.

Group transposes (TRANSPOSE without PIXELS) arrive in groups of up to 8
channels (4 for two-byte elements) of the same 128 pixels. Each slice writes
its 32-byte share of the group's beats into staging rows 0 to 7, reads them
back one a cycle into the register, and releases four whole blocks a cycle as
released beats, which enter the write path in place of input beats. Groups of
two-byte elements use blocks 0 to 15. The staging port takes both the writes
and the reads, so a group of 8 beats costs 16 cycles and an INT8 transpose
runs at 64 bytes a cycle where every released beat reaches 16 distinct banks.
Release overlaps the writes of the next group. The first staging read of a
group overwrites position 0 of every block, so it waits until the last pass
of the group before has been queued, or is certain to be queued at the next
edge (an aligned pass of whole blocks, or of pieces with every merge credit
back), and that pass takes its data from the register within two edges. With
``G`` channels below 8 (4) every released block is a piece. A group that
writes only blocks that no group before it wrote is written in fresh pieces
(see Merge), in any order of rows, so a group costs ``G + 8`` cycles. A group
that writes into blocks of an earlier group of the descriptor merges its
pieces in the tables, and a flush reads, merges and writes back the blocks
that they leave incomplete.

Pixel transposes (TRANSPOSE with PIXELS) take a group of ``C`` channels, up to
64 for one-byte elements and 32 for two-byte elements, and release the NHWC
stream of the group's pixels in whole blocks. The turn works on pixel pairs.
A pair is ``2C`` bytes (``4C`` for two-byte elements), the first pixel's
channels followed by the second's, and this is a whole number of blocks when
``C`` is a multiple of 4 (even for two-byte elements), which the descriptor
must meet. Window ``k`` of a pair is its bytes ``8k`` to ``8k+7``. A pair has
``K = C/4`` windows (``C/2``), a slice holds 16 pairs (8), and each window
gives 4 released beats (2), so a group of ``C`` input beats gives ``C``
released beats. A contiguous NHWC destination therefore takes only whole
blocks, which need no merge entry and go in one pass where the bank map
allows.

A pixel transpose uses ``2C`` staging cycles a group. In cycle ``u`` below
``C`` the slice writes channel ``u`` into row ``u``, and in cycle ``C + u`` it
reads row ``u`` back. Byte ``u`` of a pair (``2u`` and ``2u+1`` for two-byte
elements) is on the staging port in cycle ``u``, because the first pixel's
channels are written in order and the second pixel's are read in order. The
register takes the first pixel's bytes from the write data on the edge that
stores them, and the second pixel's from the read data two edges after the
read, so window ``k`` fills in cycles ``8k`` to ``8k+7`` (``4k`` to
``4k+3``). Windows fill the two halves of the register in turn (block
``16h + m`` for pair ``m``), or its four quarters for two-byte elements
(block ``8h + m``), whose shorter windows leave too little time for the
release of the window before in the same half. A window releases while the
next ones fill. The last two reads of a group fill the register on the same
edges as the first two captures of the next group, which go to the next
place, so each half of the fill word has its own source. The place is the
count of the descriptor's windows modulo 2 (4), running on across its groups,
so that a group of one window (``C`` = 4) never waits for the group before.
Each staging row is read exactly once, and a pixel transpose runs at 64 bytes
a cycle for every such ``C``, where every released beat reaches 16 distinct
banks. A window may start to fill only when the window before it in the same
place has queued its last release pass. A descriptor starts in place 0, so
its first window also waits
until every release of the descriptors before it has been queued, which costs
a few cycles once a descriptor. If a release is held up (flush, or write
passes waiting for merge credits), the staging port waits, and with it the
input.

The released beats and their blocks are given in the interface document.
For a contiguous NHWC destination, W_LANE is the pair size, W_SLICE is 16
pair sizes (8 for two-byte elements), and the loops step over the beats of a
window, the windows of a group and the groups. A tensor with more channels is
converted in chunks of at most 64 channels (32), one descriptor each. Its
chunks release whole blocks only when its pixel size is a multiple of 8 bytes
(72 channels: a chunk of 64 and one of 8). The chunks' ``C`` must then be
multiples of 8 (4), so that no window holds bytes of two pixels, and the loops
step from the first pixel of a pair to the second. With any other pixel size
above 64 bytes (84 channels) the second pixel of every pair starts inside a
block, every window of it is a pair of pieces, and about 128 blocks a group
stay open until a flush, which brings the rate down to about 33 bytes a cycle
by estimate. Such tensors are converted to a destination whose pixel size is
padded to a multiple of 8 bytes.

Read-side transposes (RD_TRANSPOSE) convert NHWC and blocked layouts to NCHW,
whose output beats each hold one channel of 128 pixels (64 two-byte
elements). The read generator then describes gather beats in windows of 8 (4
for two-byte elements). Lane ``q`` of slice ``s`` in gather beat ``g`` of a
window reads the block of 8 channels (4) of pixel ``32s + 8q + g``
(``16s + 4q + g``). A gather beat is read as an ordinary output beat, in one
pass or several, so its blocks collect in the output assembly register of the
slice that holds the pixels' output bytes. With its last pass at R7 the slice
writes the completed beat into position ``g`` of the register (positions
``2g`` and ``2g+1``), with byte ``c`` of lane ``q``'s block at fill-word byte
``4c + q`` (bytes ``2i`` and ``2i+1`` of lane ``q``'s block at fill-word bytes
``8i + 2q`` and ``8i + 2q + 1``), so that no byte enable reaches the
register. An emit pass with release index ``c`` then
gives the output beat of channel ``c`` of the window, which is loaded into the
output assembly register in place of the exchange data. A window gives one
emit pass for each of its channels, ``min(8, C - 8w)`` for window ``w``
(``min(4, C - 4w)``). Emit passes need no bank, and each takes a feed credit
or an output-queue entry as the first pass of an output beat does. Gather
passes take neither, so the array sees one beat for each credit.

Gather and emit passes go down the read pipeline in issue order and use the
register at R7, so an emit always sees its whole window, and a gather of the
next window issued after the last emit of the one before cannot overwrite it.
A window costs 8 gather passes and up to 8 emit passes, so a source of whole
blocks gives ``128 C / (8 W + C)`` bytes a cycle for ``W`` windows. That is
64 when ``C`` is a multiple of 8 (4 for two-byte elements), and 58 for 20
channels of a blocked source. A gather beat whose blocks start inside a block
reads 32 blocks and takes at least two passes, so an NHWC source of 20
one-byte channels, whose odd gather beats start 4 bytes into a block, gives
at most 46 bytes a cycle, and 25.6 with masks of zero, which place the lanes
of a gather beat in few banks. Gathering such sources by pixel pairs would
need a second release path and is not built.

The register is shared. A descriptor that uses the write-side turn starts its
input only once every emit pass of a read-side transpose before it has left
R7. The reverse case needs no rule, because a descriptor's reads start only
after its own writes, and these come after every release of the descriptors
before it.

Read path
~~~~~~~~~

Output lane ``j`` reads bytes ``r_j`` to ``r_j + 7``, a tail part from block
``d_j`` and, when ``o_j`` is not zero, a head part from block ``d_j + 1``.
A bank gives one block a pass, rotated by one offset, and levels 3 and 4
take the banks as sources and the output lanes (``j mod 4``) as destinations.
A beat is read in one pass when all lanes have one offset, no bank is asked
for two different blocks, and both parts can be routed. Any other beat is
split into passes, one a cycle, each of which reads both parts of a set of
its lanes. The destination slice assembles an output beat over its passes
with byte enables, and the first pass takes the beat's credit.

Two lanes may share a pass when they have the same offset, their tail parts
come from different banks, their head parts come from different banks, a
tail part of one and the head part of the other come from one bank only when
they are the same block, and, for each part that both take from one slice,
the switch condition holds. For reads that condition is that two banks that
form a pair at level 3 feed output lanes of different bit 0, and that other
banks of the slice feed different output lanes. Each pass is led by the
lowest lane not yet read, and a higher lane joins when it may share a pass
with the leader and with each lower remaining lane that may. Reads change no
data, so the order of the passes is free. The plan stage holds the pair flags
and the lanes of the first pass, and the lanes of each later pass are chosen
a cycle ahead of it, so a split beat loses no cycle.

A contiguous read that starts inside a block reads 17 blocks a beat. The bank
map places the 16 blocks of a row in 16 distinct banks, so two passes a beat
are enough for the banks. Four output lanes of one number in their slices
whose blocks all lie in one slice need four passes, because the exchange
keeps the block lane.

A lane whose tail and head blocks lie in one bank cannot be read in one pass.
A row fold gives such a lane at the end of a row, where the lane below it
normally reads the block before at the same offset, so that the head part of
the lane below is this lane's tail block. The lane is then joined to the lane
below and goes in its shared passes with its offset set to 0. Its bank reads
the tail block whole at the rotation that the lane below sets, and all eight
bytes of the lane are written, so its head part must be read in a later
pass. The pair flags of a joined lane and the lane below are combined, so
that the two always share a pass. Such a lane that is not joined (lane 0 of
a beat) is read ahead of the shared passes, one part a pass, unless its head
part rides as below.

The head block of such a lane is normally the tail block of the lane above,
at the same offset, and that lane's pass already reads the block at that
rotation. The head part then rides in that pass, which uses part code 3: the
slice reads both parts of every live lane, except that a lane that ends its
row (block 15 of a row) with a nonzero offset gives its head part only. The
plan lets the lowest such lane of a beat ride when no other lane with a head
part ends its row, and it records the lanes whose head parts cannot be
routed with the riding head. The head rides when the pass of the lane above
holds none of those lanes and comes after the riding lane's own tail. Any
other head part is read alone after the shared passes.

A contiguous beat that starts inside a block, where each lane reads the 8
bytes after those of the lane below at one nonzero offset, reads 17
consecutive blocks, and exactly one of its lanes ends its row. Such a beat
does not use the lane pairs: it goes in two passes, one a row. The first
takes the lanes up to the one that ends its row, which reads its tail block
whole at offset 0 in the rotation that the lane below sets for that block
(lane 0, with no lane below, reads its tail alone, PART_TAIL_ONLY); the second
takes that lane and the ones above it with PART_END_HEAD, so that the lane
gives its head only. The blocks of each pass lie in one row, so in 16
distinct banks under any masks. Every lane of the read generator adds the
same increment at each step, so the lanes of every beat of a descriptor are
contiguous exactly when R_SLICE is 32 and R_LANE is 8 (16 with the PAIRS
bit). The sequencer registers that flag with the read descriptor, and the
plan stage splits a beat when the flag is set and lane 0 starts inside a
block. A contiguous read
that starts inside a block therefore takes two passes a beat under any
masks.

In the drain direction each slice has an output queue of 10 beats at its
vector edge. The top counts its free entries as credits and starts a drain
read only against one, and ``vec_out_tready`` only moves the queue's read
pointer. The feed side needs no queue, because the array's credit comes before
each read.

Units
-----

============================ ======= ===============================================
unit                         level   function
============================ ======= ===============================================
``lcu_axil_regs``            top     AXI4-Lite slave, registers, interrupt, push
``lcu_desc_queue``           top     four-entry descriptor queue, written on axi_clk,
                                     read on core_clk
``lcu_addr_gen``             top     five-level loop nest, one for writes and one for
                                     reads
``lcu_write_plan``           top     one-pass test, debits and exchange selects of a
                                     write pass
``lcu_read_plan``            top     the same for a read pass
``lcu_sequencer``            top     descriptors, halves, direction, completion counts
``lcu_write_issue``          top     write passes, port handshakes, drain grants, flush,
                                     write exchange selects
``lcu_merge_credits``        top     the 16 bank lanes' merge credits
``lcu_transpose_issue``      top     corner-turn writes, reads, captures and releases
``lcu_read_issue``           top     read passes, gather and emit passes, feed and
                                     output-queue credits, read exchange selects,
                                     the vector output flags
``lcu_loop_count``           top     loop counters of the address generators
``lcu_exchange``             top     butterfly levels 5 and 6, one instance a direction
``lcu_stage_ram``            top     wrapper of one staging macro
``lcu_reset_sync``           top     reset synchronizer
``lcu_scan_mux``             top     scan bypass of a reset synchronizer
``lcu_sync``                 top     two-flop synchronizer
``lcu_bank_map``             slice   bank, row and switch settings of a pass
``lcu_butterfly``            slice   levels 0 to 4, one instance a direction
``lcu_merge``                slice   the four bank lanes' merge tables
``lcu_merge_lane``           slice   one table, write slot, flush, credit returns
``lcu_corner_turn``          slice   corner-turn register, staging access, fill
                                     word, read-side fills and emits
``lcu_bank_ram``             slice   wrapper of one bank macro
``lcu_out_queue``            slice   vector output queue
============================ ======= ===============================================

Pipelines
---------

Write path, one pass a cycle, counted from the edge that accepts a beat:

===== ========== ===========================================================
stage level      work
===== ========== ===========================================================
W0    slice      port input register, loaded every cycle without an enable
W1    slice      levels 0 to 2, bank map, switch settings
W2    slice      levels 3 and 4, exchange output register
W3    top, slice levels 5 and 6, exchange input register of the destination
W4    slice      row pass move to the bank lane, merge table compare
W5    slice      merge, write-slot choice, macro input register
W6    slice      bank write
===== ========== ===========================================================

Read path in the feed direction, counted from the edge that captures a
credit:

===== ========== ===========================================================
stage level      work
===== ========== ===========================================================
R0    top        credit input register
R1    top        read pass record (16 addresses, part, half)
R2    slice      address input register
R3    slice      bank map, bank read
R4    slice      levels 0 and 1
R5    slice      levels 2 to 4, exchange output register
R6    top, slice levels 5 and 6, exchange input register
R7    slice      output assembly register at the array edge, corner-turn
                 fill of a gather pass or release of an emit pass
===== ========== ===========================================================

Data reaches the array pins in the cycle after R7, eight cycles after the
credit, within the limit of nine. An emit pass takes the same stages as a
read pass, so a read-side transpose adds no register on the way from the
credit to the pins. Its output beat follows the credit by eight cycles once
the window's gather passes are issued, and waits for them otherwise. Gathers
need no credit and follow the emits of the window before at once, so with
gather beats of one pass each the eight-cycle figure holds even when credits
come one at a time (directed run). A gather beat read in several passes delays
the first beat of its window by those passes.

A half changes hands as follows. The reads of a descriptor start once all its
write passes have reached W6 and all merge credits are back, so its first read
(R3) comes after its last bank write. The write issue registers the merge by
credits a cycle ahead, as the open descriptor with every credit back at the
next edge, so that the credit compare does not reach the read issue's enables
in the same cycle. A last beat that leaves nothing in the merge tables is
merged four cycles before its last write and is counted by then. The input of
the next descriptor in the same half starts only when the old descriptor's
reads there have all been issued, or when the read issue's closing flag is
set. The flag is a register, set when at most four read passes were left in
the cycle before and could no longer wait. These are the pass that issued in
that cycle and fast beats in the plan, map and input stages, which end the
descriptor, with a credit (a feed credit, or a free entry of the output queue)
for each of them, counting one that came back in that cycle. The beat of the
input stage is judged by a plan stage of its own. The passes issue in the
cycle in which the flag is high or in the next two, and the hand-over that
follows the last of them switches the half to writing before the new data is written, six edges
after its acceptance, so no block that is still to be read can be overwritten.

A stream loses one cycle at each hand-over in the feed direction. It would
need the passes of a fifth beat, which is still in the read generator. In the
drain direction a stream at full rate leaves about two entries of the output
queue free, so at most three passes can be counted on, and the stream loses
about two cycles at each hand-over. Both flags come from registers placed
beside their sources and cost no cycle against flags taken in the same cycle.
The workload's stream figure, the lower of its feed and drain streams over six
tiles of 256 beats, is 127.34 bytes a cycle.

Floorplan
---------

The die is a rectangle with a 1.2:1 aspect ratio, north-south longer, sized
from its parts. The four slices are bands stacked north to south in the order
0, 1, 2, 3. Slices 0 and 1 are placed R0, and slices 2 and 3 MX, so that the
exchange edge of every slice faces the middle channel between slices 1 and 2.
Channels between slices are at most 12 um wide.

================= =============================================================
region            contents
================= =============================================================
west column       four staging macros, one beside each slice row, MY so that
                  their pins face the slice; sequencer, write planner and
                  issue, corner-turn issue, address generators, descriptor
                  queue, AXI4-Lite registers; the handshake registers between
                  the staging macros of slices 1 and 2; the top's clock trunk
west edge         vector pins, each slice's share beside its row; vector
                  handshake pins at the middle of the edge
east margin       array port buffers, the credit input register and the feed
                  flags; no macro, so that the revised floorplan can move the
                  feed pins
middle channel    both exchange instances, their select registers and their
                  hold buffers
channels 0/1, 2/3 repeaters and hold buffers; pass record routes to slices 1
                  and 2
north edge        AXI4-Lite, clocks, resets and scan pins, west end
================= =============================================================

The array feed-out pins are placed at least 80 um plus their span below the
north edge, with the 80 um of tracks above them kept free, because the
revised tile floorplan moves them 80 um north.

The top's cells follow the data flow. The write side stays in the west
column, where the vector handshakes and the staging macros are. The read
planner and issue are left to the placer, and the slices take their read
pass records on the east edge, so that those routes cross no channel. Each
exchange select register is placed ahead of global placement in the middle
channel at the x of the slice pins that it steers, so that the multiplexers
gather under their pins and only the selects' inputs run along the channel.
The first 40 um of each channel from the west carry a soft placement
blockage, which keeps the channel's mouth for the routes from the west
column. The placement runs that led to this stand in the run records.

Inside a slice the eight bank macros stand in one row along the edge away
from the exchange edge, in facing pairs (MY beside R0) whose pins share one
channel. The merge logic and butterflies lie between them and the exchange
edge, and the output queue's entries stand in the rows of their vector output
pins near the west edge.

============= =============================================== ==============
slice edge    pins                                            layers
============= =============================================== ==============
west          staging interface straight across from the      staging M4,
              macro's pins, in its rows; vector share in the  vector M4 and
              bands above and below them; clock               M6, clock M6
north         write pass records and control from the top,    M5
              west end
east          array share (drain and feed alternating), read  M4
              pass records above and below it
south         exchange, both directions, each block lane's    M5
              272 pins over a quarter of the edge east of the
              first bank
============= =============================================== ==============

The staging macro covers 46.8 um in the middle of the west edge and blocks
M1 to M4 beside it, so the 544 vector pins stand in the two bands of about
21 um above and below it, each band holding 16 lanes, with the pins
alternating between M4 at three tracks and M6 at two. The top's wires then
reach them from the west across free rows.

Both levels start their M6 tracks 20 nm above the die's corner, against the
kit's 16 nm, and keep the kit's M4 tracks at 12 nm. The slice is 89.64 um
high, 24 nm past a multiple of the M4 pitch (48 nm) and 40 nm past a
multiple of the M6 pitch (64 nm), so both grids are symmetric about its
middle, and they repeat together every 192 nm. Every slice's corner stands
on that step, and the pins of the mirrored slices lie on the top's tracks as
well as those of the others. With the kit's offsets the mirrored slices'
M6 pins lay 8 and 24 nm off the tracks, where the router could not reach
them cleanly.

Exchange signals of slices 0 and 3 cross the neighbouring slice on M7, which
only the top uses. The top's M7 straps (0.544 um, one pair every 10.8 um)
take about 20 of the 169 M7 tracks in each 10.8 um, which leaves about
3,850 vertical tracks over a slice's 279.9 um. The exchange of slices 0 and 3
needs 1,088 of them over each of slices 1 and 2. Hold delay for the staging
macro's inputs is added inside the slice, set by a minimum output delay on
those ports, because the gap between the macro and the slice has no room for
it. Rows in the 12 um channels get no taps from the stock tap step, so the
top's floorplan script places them.

Sizes and margins
-----------------

``MERGE_DEPTH`` is the sizing parameter. The first synthesis of the slice gave
40,611 cells at the planned depth of 32 and 36,050 at 16, against the
estimate of 24,000, so the depth is set to 16, the value in the accepted range
that comes nearest the estimate. The rest of the slice is its registers: the
port, hold and pipeline registers of both paths, the corner-turn register
(2,048 bits) and the output queue (2,560 bits). At 16 each bank lane has four
entries, which bounds the rate of streams with pieces (see the pending
items).

The read-side transpose shares the corner-turn register instead of adding a
second one. Pixel and read-side transposes add one fill word with a source
for each kind of fill, split by register half, and a 256-bit multiplexer in
front of the assembly register. With the partial write passes, which add
9 um2 on their own, synthesis gives 39,517 slice cells against 36,451 before
(5,986 to 6,303 um2). The corner turn takes 6,350 cells against 4,686, of
which 1,220 are for pixel transposes and the rest for read-side transposes.
In the outline of 279.9 by 89.6 um the start utilization would be 48.3%
against the required 47% (about 47.5% with pixel transposes alone). The
slice is therefore sized at 47% as before: its core was 286.4 um wide and its
outline 287.5 by 89.6 um on that RTL, and the write-side repairs of this
revision, which change the slice's merge logic (8,863 um2 of slice
cells against 9,010), give 287.39 by 89.64 um at the same 47%. The row
passes of misaligned writes add 68 registers and a select of the exchange
bytes to each slice (9,081 um2 of slice cells), and give 290.41 by 89.64 um.
The read issue's shared read passes added about 7,400 cells in the top's
east margin, beside the feed band, where a margin of 30 um left 1,548 tracks
of overflow at global route; the margin is 36 um, and the die follows at
379.35 by 455.22 um (172,688 um2), 9.1% over the 158,300 um2 that the
outline at the first RTL freeze gave. The die's goal
stands in the pending items.

The first syntheses exceeded the estimates of 24,000 cells a slice and
17,000 at the top. The planned sizes are 48,000 cells for the slice and
52,000 for the top, and a synthesized level may hold up to 1.5 times its
planned size. The flat synthesis of the final RTL (source commit
``9124835``, built at ``cd52947``) gives 39,509 cells for the slice and 57,835
for the top, macros and slices left out.

The cells of each unit come from a synthesis of each level that keeps every
module (``make unit-cells``, same source). A unit's cells are those of its
own module, without the units below it, summed over its copies. Kept
borders stop some merging, so that build of the top has 66,358 cells and
12,071 registers against 57,835 flat, and the top's unit figures add up to
15% more than its flat build. The slice's kept build has 39,362 cells, 147
fewer than its flat one. The two bank maps of the slice are not kept apart
and count with the slice's own logic.

======================= ===== ====== ====== ========= ==========================
unit                    level copies cells  registers holds
======================= ===== ====== ====== ========= ==========================
``lcu_slice``           slice 1      17,253 2,812     port input registers,
                                                      records, exchange input
                                                      registers, output
                                                      assembly, both bank maps
``lcu_merge_lane``      slice 4      8,592  2,280     a merge table of four
                                                      entries, write slot,
                                                      flush, credit returns
``lcu_butterfly``       slice 2      5,885  1,156     levels 0 to 4, exchange
                                                      output register
``lcu_corner_turn``     slice 1      4,750  2,377     corner-turn register for
                                                      pixel and read-side
                                                      transposes, staging access
``lcu_out_queue``       slice 1      2,794  2,580     the 10-beat vector output
                                                      queue
``lcu_bank_ram``        slice 8      84     0         wrapper of a bank macro
``lcu_merge``           slice 1      4      0         the four lanes, counted
                                                      above
slice                                39,362 11,205
``lcu_write_issue``     top   1      21,537 4,611     write passes, handshakes,
                                                      drain grants, flush,
                                                      write exchange selects
``lcu_read_issue``      top   1      11,206 2,925     read passes, feed and
                                                      queue credits, read
                                                      exchange selects
``lcu_write_plan``      top   2      7,438  0         one-pass test, lane
                                                      partition of a beat,
                                                      debits, write exchange
                                                      settings
``lcu_addr_gen``        top   2      6,748  1,114     lane addresses of the
                                                      loop nests
``lcu_exchange``        top   2      5,376  0         levels 5 and 6
``lcu_desc_queue``      top   1      4,749  1,343     four descriptors
``lcu_sequencer``       top   1      4,000  1,177     descriptors, halves,
                                                      direction, completion
                                                      counts
``lcu_axil_regs``       top   1      1,848  500       AXI4-Lite slave, registers
``lcu_loop_count``      top   3      1,278  231       loop counters
``lcu_read_plan``       top   1      961    0         one-pass test of a read
``lcu_transpose_issue`` top   1      617    94        corner-turn writes, reads,
                                                      releases, both sides
``lcu_merge_credits``   top   1      568    68        the 16 bank lanes' credits
``lcu_reset_sync``      top   2      10     4         reset synchronizer
``lcu_sync``            top   2      8      4         two-flop synchronizer
``lcu_scan_mux``        top   2      8      0         scan bypass
``lcu``                 top   1      6      0         top-level glue
``lcu_stage_ram``       top   4      0      0         wrapper of a staging macro
top                                  66,358 12,071
======================= ===== ====== ====== ========= ==========================

The slice core is sized from its synthesized cells and macros at 47%
utilization: 5,972 um2 of cells and 5,618 um2 of bank macros need 24,660 um2.
Its height follows from the die's 1.2:1 outline. With a west column of 45.1 um
(staging macro 33.25 um and a strip of 11.9 um), a 3 um gap, a 10 um east
margin, insets of 2.16 um, three 11.7 um channels and bands of 5.4 um at the
two ends, a slice of width ``w`` and height ``h`` gives a die of
``w + 62.4`` by ``4h + 50.2`` um. Setting the height to 1.2 times the width
with ``w * h`` fixed gives ``h`` of 88.6 um (328 rows) and ``w`` of 278.5 um,
and a die of about 341 by 409 um. The staging macro (46.8 um tall) fits beside
each slice row, and the bank macros (16.7 by 42 um) leave 46 um of the slice's
height for the merge logic and butterflies.

The partial write passes of the top (pair flags, lane choice and the bank
plan of each partial pass), the chained pieces and the hand-over rule
together add about 6,400 cells to the top's synthesis (50,558 to 56,990 with
the same settings), of which the pass planner is about 3,700.

The first global route of the top showed that a 10 um east margin is too
narrow for the array feed nets (review row P5), and the margin is now 30 um.
The slice keeps its size, so the die grows to about 362 by 435 um and the
extra height goes into the bands at the two ends.

Clocks
------

core_clk (833 ps) and axi_clk (1666 ps) enter on their own pins at the north
end of the west column. axi_clk is core_clk divided by two outside the block,
and both waveforms start at zero, so the paths between them are timed as
synchronous paths. In mode ``shift`` both clocks run at 100 MHz.

============================================== ==========
budget                                         value
============================================== ==========
top tree, pin to a slice clock pin             250 ps
slice tree                                     300 ps
total insertion at any flop or macro pin       595 ps at most (axi_clk 714)
skew, flat across the levels                   100 ps
the four slice clock pins                      within 30 ps at SS and FF
port registers against the mean arrival        within 35 ps at every corner
============================================== ==========

The slice pins are matched because the shortest exchange path, slice 1 to
slice 2 across the middle channel, has only about 36 ps of hold slack before
skew.

Each tree is built from SLVT buffers, and the top's from sizes up to BUFx24
so that its way to the slice clock pins stays short. The builder balances the
top's registers against the slices' own insertion, which their timing views
give, so the slice pins are clocked that much ahead of the top's registers.
Every SRAM macro is taken off the clock before its level's tree is built and
gets a buffer of its own beside its clock pin, fed from the net that feeds the
nearest register leaf, because the builder would otherwise give the macros a
branch of their own that arrives 150 ps before the registers. Sign-off allows port registers 5% of the period (41.6 ps) from the mean
arrival, and the plan keeps 35 ps.

Setup uncertainty is 25 ps and hold uncertainty 8 ps. Cells and nets are
derated by 5% early and late, and the macros, which have typical views only,
by 10%.

Earliest input arrivals
~~~~~~~~~~~~~~~~~~~~~~~

The slice's minimum input delays are the earliest arrivals at its pins at
FF, counted from the slice's mean clock arrival. Cells and wires carry the
5% early derate and the staging macro 10%. The terms are these:

* A top register is clocked at most 35 ps ahead of the slice's mean, because
  the top's tree balances its registers against the slices' insertion and
  port registers stay within 35 ps of the mean. A register in another slice
  is also clocked up to 30 ps earlier with its slice's clock pin, 65 ps in
  all. The staging macros are clocked no earlier than 90 ps before the
  slices' bank macros on global routes (515.1 to 532.1 ps at SS on ``t49``,
  within the 507.6 to 597.1 ps of all sinks) and count like the registers.
* A top port's delay counts from the top's mean arrival, which lies among
  the four slices' means, so a slice's mean can be up to 30 ps later. The
  top's minimum input delay is 0, and the timer adds only the part of the
  driving cell's delay that the port's load causes, under a picosecond. The
  slice's own driving cells are taken the same way.
* The fastest launching flop is SDFHx1, whose clock to QN is 29.6 ps at a
  5 ps clock edge and 1.44 fF (28.2 ps derated). The staging macro gives its
  read data 218 ps after its clock (196.2 ps derated).
* Each cell on the way is taken at its fastest, in SLVT at its least load:
  a buffer (BUFx2, the smallest allowed) 9.4 ps, AND2x2 10.1 ps and AO22x1
  10.6 ps. Wires on M4 add 4.6 ps across the west column (50.3 um from the
  die edge to a slice), 1.9 ps across the east margin and its inset (32.2 um)
  and 0.3 ps across a channel (11.7 um).

==================== ========================== ====== ====== ====== ====== =====
inputs               launched by                clock  launch way    sum    min
==================== ========================== ====== ====== ====== ====== =====
records, controls    top register               -35    28.2   0      -6.8   0
``xw_in``, ``xr_in`` exchange register of       -65    28.2   30.6   -6.2   0
                     another slice, its output
                     buffer, two select levels
``stage_rd``         staging macro              -35    196.2  0      161.2  161
``vec_in_*``         top port, port buffer,     -30    0      14.0   -16.0  0
                     west column
``arr_drain_data``   top port, port buffer,     -30    0      11.3   -18.7  0
                     east margin
``oq_pop``           vec_out_tready, port       -30    0      24.1   -5.9   0
                     buffer, west column, AND2
``scan_in``          last flop of a chain in    -65    28.2   9.7    -27.1  0
                     another slice, its output
                     buffer, a channel
``slice_id``         tie cell                                                0
==================== ========================== ====== ====== ====== ====== =====

The records are the write and read pass records (``wp_*``, ``rp_*``,
``skew_*``, ``ct_*``), and the controls are wp_go, ct_go, wr_flush, half_wr
and core_rst_n, all from top registers. Slice 0 takes its scan inputs from
the top's scan_in ports, which come to the same sum as the vector inputs or
less. All figures are in ps, and each sum is clock, launch and way.

Every input but the staging macro's read data gets 0, because its sum is
negative: the launching clock may lead the slice's mean by more than the
fastest launch and way take. The top's hold repair, which times the slice
pins by the slice's fast view, must cover the difference. The staging
macro's figure rests on its typical view. Flat hold at FF on the routed
levels is the check of these figures.

Power
-----

The slice grid has M1 and M2 rails with M5 and M6 straps. Its supply pins are
its M6 straps, and the M5 straps cross the bank macros' M4 supply pins. The
top adds M7 straps joined to the slices' M6 pins and an M8 and M9 mesh, fed
through M9 strap segments under 16 um bump pads on a 40 um pitch for each
rail. The static IR-drop limit of 3% per rail is shared as 2.4% for the top
and 0.6% for a slice, with 5 mW for each bank macro and 8 mW for each staging
macro, judged at the typical corner.

Test
----

Full scan with SDFH flops, eight chains in each slice and eight at the top,
stitched by location after a first global placement. Chain ``k`` runs from
``scan_in[k]`` through chain ``k`` of slices 0 to 3 and then through the top's
own flops to ``scan_out[k]``. Inferred clock gates are ICG
cells with their test enable on ``scan_en``. No scan flop has an asynchronous
reset, so registers use a synchronous reset, and only the synchronizers are
left out of the chains. In mode ``shift`` ``scan_mode`` and ``scan_en`` are 1,
and the reset synchronizers pass their reset input through.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Each reset also passes through a two-flop
synchronizer on the other clock, for assertion and release alike, and only
that copy acts in the other domain: it empties the descriptor queue there,
and the core reset's copy makes the AXI side answer pushes with SLVERR. Every
ready and credit output is gated by its own domain's synchronizer output,
which falls with the reset input, so no port accepts a transfer while the
logic behind it is in reset.

With scan_mode at 0 the reset pins reach only the flops of their
synchronizers. The bypass multiplexer of each synchronizer is therefore a
unit of its own, ``lcu_scan_mux``, whose two terms are kept nets, and
synthesis keeps it whole. Folded into the logic around it, the multiplexer
becomes a term that passes the raw reset even with scan_mode at 0, because
the synchronizer's output is low whenever its reset input is.
