Interface
=========

The converter takes tensors in 128-byte beats from one side, writes them
into a 64 KB tile buffer in the order that a descriptor gives, and reads them
out in another order on the other side. This document specifies what is seen
at the ports and registers of ``lcu``. A testbench can be written from it
alone, together with the reference model in ``model/lcu_model.py``.

Clocks and resets
-----------------

=============== ===== ============================================================
port            dir   function
=============== ===== ============================================================
``core_clk``    in    main clock, 833 ps
``axi_clk``     in    AXI4-Lite clock, 1666 ps, core_clk divided by two outside the
                      block; its rising edges coincide with every second rising
                      edge of core_clk
``core_rst_n``  in    core domain reset, active low, asserted asynchronously
``axi_rst_n``   in    AXI domain reset, active low, asserted asynchronously
=============== ===== ============================================================

Each reset is released through a two-stage synchronizer in its own domain, so
the logic leaves reset on the second rising edge of its clock after the reset
input rises. The first transfer after a reset can therefore be accepted from
the third rising edge of that clock after the release.

Scan
----

================= ===== ============================================================
``scan_mode``     in    1 in test modes; bypasses the reset synchronizers
``scan_en``       in    1 shifts the scan chains
``scan_in[7:0]``  in    chain inputs
``scan_out[7:0]`` out   chain outputs
================= ===== ============================================================

In functional operation ``scan_mode`` and ``scan_en`` are 0.

Vector side (AXI4-Stream)
-------------------------

===================== ===== ==================================================
``vec_in_tdata``      in    1024 bits, byte ``i`` in bits ``8i+7:8i``
``vec_in_tkeep``      in    128 bits, one for each byte
``vec_in_tlast``      in    1 on the last input beat of a descriptor
``vec_in_tvalid``     in
``vec_in_tready``     out
``vec_out_tdata``     out   1024 bits
``vec_out_tkeep``     out   128 bits
``vec_out_tlast``     out   1 on the last output beat of a descriptor
``vec_out_tvalid``    out
``vec_out_tready``    in
===================== ===== ==================================================

A beat is transferred on a rising edge of core_clk where TVALID and TREADY are
both 1. The block holds TDATA, TKEEP and TLAST of ``vec_out`` stable while
TVALID is 1 and TREADY is 0, and never drops TVALID without a transfer.
``vec_in_tready`` does not depend on ``vec_in_tvalid``. TKEEP is used only on
the last input beat of a descriptor, where a byte whose keep bit is 0 is not
written into the tile buffer. On every other input beat all 128 bytes are
written, whatever TKEEP holds. A descriptor takes exactly the input beats
that its write generator gives. TLAST on any other beat, or 0 on that one,
sets TLAST_ERROR, and the beat is used as usual. ``vec_in_tready`` is 0 while
no feed descriptor is taking input.

Array side (credit based)
-------------------------

===================== ===== ==================================================
``arr_feed_data``     out   1024 bits
``arr_feed_valid``    out   1 for one cycle with each beat
``arr_feed_last``     out   1 with the last feed beat of a descriptor
``arr_feed_credit``   in    1 in a cycle grants the block one more feed beat
``arr_drain_data``    in    1024 bits
``arr_drain_valid``   in    1 for one cycle with each drain beat
``arr_drain_credit``  out   1 in a cycle grants the array one drain beat
===================== ===== ==================================================

Feed. The block counts the credits that it holds. After a core reset it holds
none. The array must never have more than 32 credits outstanding. The block
sends a beat (``arr_feed_valid`` 1 for one cycle) only against a credit, and
the beat uses it up. There is no backpressure on a beat once it is sent.

Drain. The block grants each drain beat with a one-cycle pulse on
``arr_drain_credit``. The array sends exactly one beat for each grant, in any
cycle after the one in which the grant was seen. Drain beats are taken in
order, and all 128 bytes are written (there is no keep on this port).

AXI4-Lite
---------

The AXI4-Lite slave has 8-bit byte addresses and 32-bit data, and uses
``axi_clk``: ``axil_awaddr``, ``axil_awvalid``, ``axil_awready``,
``axil_wdata``, ``axil_wstrb``, ``axil_wvalid``, ``axil_wready``,
``axil_bresp``, ``axil_bvalid``, ``axil_bready``, ``axil_araddr``,
``axil_arvalid``, ``axil_arready``, ``axil_rdata``, ``axil_rresp``,
``axil_rvalid``, ``axil_rready`` and the level interrupt ``axil_irq``.

The slave takes one access at a time. A write needs both its address and its
data. Address bits 1:0 are ignored. Byte strobes are honoured on read-write
registers. A word address that is not in the table reads as 0 and ignores
writes, with an OKAY response. A write to a read-only register is answered
OKAY and changes nothing.

Registers
---------

======= ============ ====== =================================================
offset  name         access fields
======= ============ ====== =================================================
0x00    ID           RO     0x4C435501
0x04    CTRL         RW     [0] ENABLE, [1] DONE_IRQ_EN, [2] ERR_IRQ_EN
0x08    STATUS       RO     [0] BUSY, a descriptor taken from the queue
                            and not yet completed, [1] QUEUE_FULL,
                            [2] QUEUE_EMPTY, [3] CORE_RESET,
                            [6:4] QUEUE_COUNT
0x0C    IRQ_STATUS   RW1C   [0] DONE, [1] PUSH_ERROR, [2] TLAST_ERROR
0x10    DONE_COUNT   RO     [15:0] descriptors completed since either reset
0x20    D_CTRL       RW     [0] DRAIN, [1] TRANSPOSE, [2] ELEM16, [6:3] GROUP,
                            [7] PIXELS, [14:8] LAST_BYTES, [21:16] CHANNELS,
                            [22] RD_TRANSPOSE
0x24    D_SKEW_ROW   RW     [7:0] ROWMASK_0, [15:8] ROWMASK_1,
                            [23:16] ROWMASK_2, [31:24] ROWMASK_3
0x28    D_SKEW_LOW   RW     [2:0] LOWMASK_0 over block bits 3 to 1,
                            [4:3] LOWMASK_1 over bits 3 and 2,
                            [5] LOWMASK_2 over bit 3
0x30    W_BASE       RW     [14:0] first write address
0x34    W_LANE       RW     [14:0] lane stride inside a slice, [15] PAIRS
0x38    W_SLICE      RW     [14:0] stride between slices
0x3C    W_COUNT      RW     four 8-bit loop counts, each the count less one
0x40    W_STRIDE1    RW     [14:0] step when loop 1 advances
0x44    W_STRIDE2    RW     [14:0] step when loop 2 advances
0x48    W_STRIDE3    RW     [14:0] step when loop 3 advances
0x4C    W_STRIDE4    RW     [14:0] step when loop 4 advances
0x50    R_BASE       RW     read generator, as W_BASE
0x54    R_LANE       RW     [14:0] lane stride, [15] PAIRS
0x58    R_SLICE      RW
0x5C    R_COUNT      RW
0x60    R_STRIDE1    RW
0x64    R_STRIDE2    RW
0x68    R_STRIDE3    RW
0x6C    R_STRIDE4    RW
0x70    PUSH         WO     any write pushes the staged descriptor
======= ============ ====== =================================================

Bits outside the fields read as 0 and ignore writes. PUSH reads as 0. All
read-write registers reset to 0 on ``axi_rst_n``. IRQ_STATUS is cleared only
by ``axi_rst_n`` and by writes, and a core reset leaves it. STATUS,
DONE_COUNT and the queue reflect the core domain and clear on either reset.

``axil_irq`` is ``(DONE & DONE_IRQ_EN) | ((PUSH_ERROR | TLAST_ERROR) & ERR_IRQ_EN)``.

A descriptor completes when its last output beat is transferred at the pins.
DONE_COUNT counts it within two core cycles, and IRQ_STATUS.DONE, or
TLAST_ERROR after the beat that sets it, is set within four AXI cycles, with
``axil_irq`` following. PUSH_ERROR is set no later than the SLVERR response.

Descriptors
-----------

Registers 0x20 to 0x6C stage a descriptor, and a write to PUSH copies it into
a queue of four. The push is answered SLVERR, and sets PUSH_ERROR, when the
queue is full, when the core domain is in reset, or when the staged D_CTRL
asks for something that the converter does not do:

- TRANSPOSE and RD_TRANSPOSE both at 1,
- PIXELS at 1 with TRANSPOSE at 1 and CHANNELS + 1 not a multiple of 4 (not
  even with ELEM16),
- ELEM16 at 1 with TRANSPOSE or RD_TRANSPOSE at 1 and CHANNELS above 31.

A refused push queues nothing. With CTRL.ENABLE at 1 the core
takes descriptors from the queue in order. A descriptor already taken runs to
completion whatever ENABLE does.

A descriptor converts one tile. It writes its input beats into one half of
the tile buffer and then reads its output beats from that half. Descriptors
alternate between halves A and B, starting with A after a core reset, so the
input of one descriptor can overlap the output of the one before. Each half
holds 32 KB, with byte addresses 0 to 32767.

DRAIN selects the direction: 0 takes input from ``vec_in`` and sends output
to ``arr_feed`` (feed), 1 takes input from ``arr_drain`` and sends output to
``vec_out`` (drain). A descriptor whose direction differs from the one before
starts its input only after every output beat of the one before has left.

Address generators
~~~~~~~~~~~~~~~~~~

Each side has a five-level loop nest. Level 0 covers the 16 blocks of one
beat. With PAIRS at 0, block ``j`` (bytes ``8j`` to ``8j+7``) of a beat whose
base address is ``B`` starts at

  ``B + (j mod 4) * LANE + (j div 4) * SLICE``  (modulo 32768).

With PAIRS at 1, blocks ``2k`` and ``2k+1`` are the two halves of one 16-byte
unit, and block ``j`` starts at

  ``B + 8 * (j mod 2) + ((j div 2) mod 2) * LANE + (j div 4) * SLICE``  (modulo 32768).

PAIRS is bit 15 of W_LANE for the write generator and of R_LANE for the read
generator, and it applies in every mode of the descriptor.

Levels 1 to 4 step over beats. Count ``n`` of level ``k`` is COUNT field ``k``
plus one, so a descriptor has ``n1*n2*n3*n4`` beats on that side. After each
beat, the base address advances by the stride of the lowest level that does
not wrap, and the counters of the levels below it return to 0. After the last
beat the generator stops. This is post-modify addressing as in the Bell
System Technical Journal paper on the digital signal processor (1981),
section II: each address is used, then steps by its stride.

Write side. Byte ``k`` of block ``j`` of input beat ``i`` is written to
address ``A(i, j) + k``, where ``A`` is the write generator's block address,
if its keep bit is 1. A block may cross an 8-byte boundary. Where two bytes of
one descriptor go to one address, the later beat wins, and inside one beat the
higher block index wins.

Read side. Byte ``k`` of block ``j`` of output beat ``i`` is read from address
``R(i, j) + k``. A byte that no input byte of the same descriptor wrote has
an unspecified value. TKEEP of ``vec_out`` is all ones, except on the last
beat of a descriptor, where it has LAST_BYTES low bytes set (0 means all 128).
``vec_out_tlast`` and ``arr_feed_last`` mark the last output beat.

Transpose
~~~~~~~~~

With TRANSPOSE at 1 and PIXELS at 0, the input arrives in groups of GROUP beats (1 to 8, or 1
to 4 with ELEM16), each beat one channel of 128 one-byte elements (64 two-byte
elements with ELEM16), and the write generator describes released beats
instead of input beats. A group becomes ``E = 8`` released beats (``E = 4``
with ELEM16). In released beat ``r`` of a group, block ``j`` holds element

  ``x = 32*(j div 4) + 4*r + (j mod 4)``  (one-byte elements),
  ``x = 16*(j div 4) + 4*r + (j mod 4)``  (two-byte elements),

and its byte ``c`` (bytes ``2c`` and ``2c+1`` for two-byte elements) is
element ``x`` of the group's input beat ``c``. Bytes for channels at or above
GROUP are not written. TKEEP is not used in a transpose. The write generator's count must be a multiple of ``E``,
and the descriptor then takes ``GROUP * count / E`` input beats.

Pixel transpose
~~~~~~~~~~~~~~~

With TRANSPOSE and PIXELS at 1, GROUP is not used, and the input arrives in
groups of ``C = CHANNELS + 1`` beats, each beat one channel of the same 128
one-byte elements (64 two-byte elements) in channel order. The pixels of a
group are taken in pairs: pair ``m`` is elements ``2m`` and ``2m+1``, and its
pair byte ``u`` is byte ``u mod b`` of element ``2m + u div b``, where
``b = C`` (``b = 2C`` for two-byte elements) is the size of one element's
channels, and byte ``v`` of an element's channels is channel ``v`` (byte
``v mod 2`` of channel ``v div 2``). A group becomes ``C`` released beats. Let
``N = 16`` (``N = 8`` with ELEM16) and ``R = N / 4``. In released beat ``r`` of
a group, window ``k = r div R``, block ``j`` holds pair bytes ``8k`` to
``8k+7`` of pair

  ``m = N*(j div 4) + 4*(r mod R) + (j mod 4)``.

Every byte of a released block is written. The write generator's count must
be a multiple of ``C``, and the descriptor takes as many input beats as the
count. For a contiguous NHWC destination at address ``D`` (one-byte elements,
``C`` = 20, one group) the generator is W_BASE ``D``, W_LANE 40, W_SLICE 640,
and loops of 4 beats with stride 160 and 5 windows with stride -472, and
D_SKEW_ROW 0x02010000 gives every released beat 16 distinct banks, for every
group of a half. PIXELS has no effect when TRANSPOSE is 0.

Read-side transpose
~~~~~~~~~~~~~~~~~~~

With RD_TRANSPOSE at 1, the read generator describes gather beats instead of
output beats, and the output has ``C = CHANNELS + 1`` channels. Gather beats
come in windows of ``G = 8`` (``G = 4`` with ELEM16), and a chunk has
``W = ceil(C / G)`` windows. The read generator's count must be a multiple of
``G * W``, and the descriptor gives ``C * count / (G * W)`` output beats.
Window ``w`` of a chunk gives the output beats for channels ``G*w`` to
``min(G*w + G, C) - 1`` of the chunk, in channel order.

In the output beat of channel ``G*w + i``, byte ``x`` (one-byte elements,
``x`` from 0 to 127) is byte ``i`` of block ``j = 4*(x div 32) + (x mod 32) div 8``
of gather beat ``g = x mod 8`` of window ``w``. With ELEM16, bytes ``2x`` and
``2x+1`` (element ``x`` from 0 to 63) are bytes ``2i`` and ``2i+1`` of block
``j = 4*(x div 16) + (x mod 16) div 4`` of gather beat ``g = x mod 4``. LAST_BYTES,
TKEEP and the last flags apply to the output beats as usual.

Gather beats take no feed credit and no output-queue entry. Each output beat
takes one, as an ordinary output beat does, so the array sees exactly one beat
for each credit. The gather beats of a window are read, without waiting for
credits, once every output beat of the window before has been read. An
output beat is at the pins 8 cycles after its credit when the gather beats of
its window are read by then, as they are when each gather beat goes in one
pass and credits come one at a time. Otherwise the first output beat of a
window waits for the gather passes still to be read.

NHWC and 16-channel blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile of ``P`` pixels of an NHWC tensor with ``C`` one-byte channels
converts to 16-channel blocks, and back, in one descriptor. ``C`` is 17 to 64,
``P`` is a multiple of 8 and ``P*C`` is at most 32768. There are
``n = ceil(C / 16)`` blocks, and block ``b`` of pixel ``p`` holds channels
``16b`` to ``16b+15``. Beat ``(P/8)*b + m`` of the blocked tile holds block
``b`` of pixels ``8m`` to ``8m+7``, 16 bytes each. The NHWC tile is ``P*C``
contiguous bytes, sent in ``ceil(P*C / 128)`` beats.

The tile buffer holds the NHWC tile at address 0, and the generator of the
blocked side uses PAIRS, so that each 16-byte unit of a blocked beat is one
block of one pixel. DRAIN selects the direction of flow, and the other fields
are the same for feed and drain:

============ ================================ ================================
register     NHWC to blocks                   blocks to NHWC
============ ================================ ================================
D_CTRL       DRAIN                            DRAIN, LAST_BYTES ``(P*C) mod 128``
W_BASE       0                                0
W_LANE       8                                ``0x8000 + C``
W_SLICE      32                               ``2C``
W_COUNT      ``ceil(P*C / 128) - 1``          ``256*(n - 1) + P/8 - 1``
W_STRIDE1    128                              ``8C``
W_STRIDE2    0                                ``16 - (P - 8)*C``
R_BASE       0                                0
R_LANE       ``0x8000 + C``                   8
R_SLICE      ``2C``                           32
R_COUNT      ``256*(n - 1) + P/8 - 1``        ``ceil(P*C / 128) - 1``
R_STRIDE1    ``8C``                           128
R_STRIDE2    ``16 - (P - 8)*C``               0
============ ================================ ================================

Strides are taken modulo 32768, and the registers not listed are 0 apart from
the bank masks. When ``P*C`` is not a multiple of 128, the last NHWC input
beat carries the tile in its low ``(P*C) mod 128`` bytes with TKEEP set for
them. Channels ``C`` and above of the last block are unspecified in the
blocked output.

When ``C`` is not a multiple of 16, the unused channels of the last block of
pixel ``p`` are written over the first channels of pixel ``p+1``. The blocked
input must then arrive with its blocks in descending order (block ``n-1``
first), with W_BASE ``16*(n - 1)`` and W_STRIDE2 ``-16 - (P - 8)*C``, so that
block 0 is written last. When ``C`` is not a multiple of 8, the units of a
blocked beat start inside a block, and each blocked beat takes several passes
(see Throughput and latency).

For ``C`` = 32 and ``P`` = 128 the registers are as follows, with 32 input
beats and 32 output beats. The bank masks give every beat of both sides 16
distinct banks and a route, so the conversion runs at 128 bytes a cycle in
both directions.

============ ================ ================
register     NHWC to blocks   blocks to NHWC
============ ================ ================
D_CTRL       0x0 or 0x1       0x0 or 0x1
D_SKEW_ROW   0x00010000       0x00010000
D_SKEW_LOW   0x08             0x08
W_LANE       8                0x8020
W_SLICE      32               64
W_COUNT      0x001F           0x010F
W_STRIDE1    128              256
W_STRIDE2    0                0x7110
R_LANE       0x8020           8
R_SLICE      64               32
R_COUNT      0x010F           0x001F
R_STRIDE1    256              128
R_STRIDE2    0x7110           0
============ ================ ================

Hazards and ordering
--------------------

========================================== ====================================
case                                       outcome
========================================== ====================================
one block written by back-to-back beats,   the later beat's bytes win; bytes
whole or in pieces                         that it does not carry keep the
                                           earlier value
a piece completes a block in bank ``b``,   both blocks are written in order;
and a later beat carries a whole block     the whole block is never overwritten
for bank ``b``                             by the older piece
the merge table of a slice is full         input stops before the beat that
                                           could overflow it is accepted; the
                                           table is drained into the buffer
                                           while input is stopped, and the
                                           descriptor completes at every
                                           depth from 16 to 40
a half changes hands with pieces staged    all pieces are written before the
                                           first read of that half
a read-side transpose after a transpose    no wait: its first gather beat
                                           follows its own last bank write,
                                           which follows the last release
                                           of the transpose
a transpose after a read-side transpose    its input starts once the last
                                           output beat of the read-side
                                           transpose has been read from the
                                           corner-turn register; the output
                                           of the read-side transpose is
                                           complete and correct
input for the next descriptor in a half    the first write lands after the
that is still being read                   last read of the old descriptor;
                                           input waits if the reads are held
                                           up by missing credits
feed credits exhausted                     reads stop; input continues until
                                           its half is full
vector output queue full                   reads stop; ``vec_out`` holds its
                                           beat
two pushes in one AXI cycle                impossible, the slave takes one
                                           access at a time
========================================== ====================================

Resets
------

``core_rst_n`` alone. The core domain returns to its reset state: the queue
is emptied, the descriptor in progress is abandoned, both halves are freed,
held credits are dropped and queued output beats are discarded.
``vec_in_tready`` and ``arr_drain_credit`` fall asynchronously with the reset
input, and ``vec_out_tvalid`` and ``arr_feed_valid`` are 0 from the first core
edge in reset. The AXI slave keeps running. STATUS.CORE_RESET reads 1, and
pushes are answered SLVERR, from the third AXI edge after the reset falls
until the second AXI edge after the core domain leaves reset, counting an
access at the AXI edge that follows its handshake (for a write, the later of
its address and data handshakes), both named edges included. A push counted
at the first or second AXI edge of a core reset is answered OKAY and lost.

``axi_rst_n`` alone. The AXI slave and its registers return to reset values,
its ready outputs fall asynchronously, and no access is answered while it is
in reset. The descriptor queue is emptied within two core cycles. The core
domain continues with the descriptor in progress, and with at most one more
descriptor that it takes in those two cycles, to completion.

No port accepts a transfer while the logic behind it is in reset: an input
beat, a drain beat after its grant, a feed credit or an AXI access seen in
reset is dropped, and a drain grant seen before a core reset is void.

Throughput and latency
----------------------

========================================================= =============
figure                                                    value
========================================================= =============
input rate, beats that go in one pass                     128 bytes a cycle
input rate, INT8 transpose (TRANSPOSE, GROUP 8)           64 bytes a cycle
input rate, group transpose with GROUP ``G`` below 8      ``128 G / (G + 8)`` bytes a cycle
input rate, pixel transpose (TRANSPOSE, PIXELS)           64 bytes a cycle
output rate, read-side transpose, ``C`` a multiple of G   64 bytes a cycle
output rate, read-side transpose, other ``C``             ``128 C / (G W + C)`` bytes a cycle
input rate, contiguous input to a misaligned destination  at least 64 bytes a cycle
output rate, contiguous read from a misaligned source     at least 64 bytes a cycle
feed latency, credit at the pins to beat at the pins      at most 9 cycles
========================================================= =============

A beat goes in one pass when its blocks are aligned, reach 16 distinct banks,
and have a route. On the write side the four blocks of each slice must go to
four distinct bank lanes (bank mod 4) that the slice's two switch levels can
reach, and on the read side the four banks of each slice must be read by four
distinct lane positions (lane mod 4) that they can reach. The input rate of
128 bytes a cycle, the transpose figures and the feed latency hold for such
beats.

The transpose figures hold when every released beat, or every gather beat,
goes in one pass (for read-side transposes with ELEM16, ``C`` a multiple of 4
and ``G`` = 4). A gather beat whose blocks start inside a block reads twice
as many blocks and takes at least two passes, so an NHWC source whose pixel
size is not a multiple of 8 bytes converts slower (20 one-byte channels with
masks of zero: 18.6 bytes a cycle over a descriptor of six chunks, from its
first input beat to its last output beat).

A group transpose with GROUP below 8 (below 4 with ELEM16) releases pieces of
``G`` bytes (``2G``) and takes a group in ``G + 8`` cycles where each of its
pieces goes to a block that no earlier input of the descriptor wrote, whatever
the order in which the groups visit their rows, as when no two groups write
one block. Such a piece is written whole, and the block's other bytes are
unspecified. A piece to a block that an earlier input of the descriptor wrote
is merged with that input's bytes, and a block that the merges leave
incomplete is read and written back, one block at a time in each bank, since
the bank memories have no byte write mask: such transposes are slower.

A beat whose blocks do not reach 16 distinct banks, or whose blocks start at
different offsets inside a block, is processed in several passes and is
slower. It takes at least one pass for each offset among its blocks. A read
beat takes at least as many passes as it has lanes of one number in their
slice (``j mod 4``) whose blocks lie in one slice (R_LANE 32 with R_SLICE 8:
four passes). The bank of a block follows from D_SKEW_ROW and D_SKEW_LOW, as
given in the plan.

A contiguous read from a misaligned source takes two passes a beat under any
masks, wherever in a row its beats start. With R_LANE 8, R_SLICE 32 and
R_STRIDE1 128, R_BASE 1 to 7 give 64.5 bytes a cycle in both directions with
masks of zero (bench run partial_reads), and R_BASE 1 to 7, 9, 15, 63 and
121 give 64.5 in both directions under six masks, and eight further
pairs of masks and R_BASE do too (bench run masked_partial_reads).

A contiguous input to a misaligned destination takes two passes for a beat
that the masks do not leave one, wherever in a row its beats start. W_BASE 1
to 7 with W_LANE 8, W_SLICE 32 and W_STRIDE1 128 give 64.00 to 64.25 bytes a
cycle in both directions under D_SKEW_ROW 0x00000001, D_SKEW_LOW 0x01 alone,
D_SKEW_ROW 0x02010000, and D_SKEW_ROW 0x00010000 with D_SKEW_LOW 0x08 (bench
run masked_misaligned_writes), and the 17 pairs of masks and W_BASE of
misaligned_any_masks, nine from the first block of a row and eight from
inside a row, give 64.00 to 65.27 (W_BASE 343 under D_SKEW_ROW 0x39EAF170 and
D_SKEW_LOW 0x2D: 64.25 feed, 64.00 drain), at MERGE_DEPTH 16 and 40 alike.

The feed latency holds for beats read in one or two passes, and each further
pass of a beat adds a cycle.
