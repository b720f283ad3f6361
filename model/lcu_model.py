"""Reference model of the layout converter at the level of its ports and registers."""

from dataclasses import dataclass, field
from typing import List, Optional

HALF_BYTES = 32768
ADDR_MASK = HALF_BYTES - 1
BEAT_BYTES = 128
BLOCK_BYTES = 8
BLOCKS_PER_BEAT = 16
ALL_KEEP = (1 << BEAT_BYTES) - 1

REG_ID = 0x00
REG_CTRL = 0x04
REG_STATUS = 0x08
REG_IRQ_STATUS = 0x0C
REG_DONE_COUNT = 0x10
REG_D_CTRL = 0x20
REG_D_SKEW_ROW = 0x24
REG_D_SKEW_LOW = 0x28
REG_W_BASE = 0x30
REG_R_BASE = 0x50
REG_PUSH = 0x70
ID_VALUE = 0x4C435501


@dataclass
class Generator:
    """Five-level loop nest of one side: block layout of a beat and four beat loops."""

    base: int = 0
    lane: int = 0
    slice: int = 0
    counts: List[int] = field(default_factory=lambda: [0, 0, 0, 0])
    strides: List[int] = field(default_factory=lambda: [0, 0, 0, 0])
    pairs: bool = False

    def beats(self) -> int:
        total = 1
        for count in self.counts:
            total *= count + 1
        return total

    def count_word(self) -> int:
        word = 0
        for level, count in enumerate(self.counts):
            word |= (count & 0xFF) << (8 * level)
        return word

    def bases(self) -> List[int]:
        """Base address of every beat, with post-modify stepping."""
        result = []
        counters = [0, 0, 0, 0]
        base = self.base & ADDR_MASK
        for _ in range(self.beats()):
            result.append(base)
            for level in range(4):
                if counters[level] < self.counts[level]:
                    counters[level] += 1
                    base = (base + self.strides[level]) & ADDR_MASK
                    break
                counters[level] = 0
        return result

    def block_address(self, base: int, block: int) -> int:
        if self.pairs:
            in_slice = 8 * (block % 2) + (block // 2 % 2) * self.lane
        else:
            in_slice = (block % 4) * self.lane
        return (base + in_slice + (block // 4) * self.slice) & ADDR_MASK

    def block_addresses(self) -> List[List[int]]:
        return [[self.block_address(base, block) for block in range(BLOCKS_PER_BEAT)]
                for base in self.bases()]


@dataclass
class Descriptor:
    drain: bool = False
    transpose: bool = False
    elem16: bool = False
    group: int = 8
    pixels: bool = False
    channels: int = 1
    rd_transpose: bool = False
    last_bytes: int = 0
    skew_row: int = 0
    skew_low: int = 0
    write: Generator = field(default_factory=Generator)
    read: Generator = field(default_factory=Generator)

    def d_ctrl(self) -> int:
        return (int(self.drain)
                | int(self.transpose) << 1
                | int(self.elem16) << 2
                | (self.group & 0xF) << 3
                | int(self.pixels) << 7
                | (self.last_bytes & 0x7F) << 8
                | ((self.channels - 1) & 0x3F) << 16
                | int(self.rd_transpose) << 22)

    def refused(self) -> bool:
        """True when a push of this descriptor is answered SLVERR."""
        channels = (self.channels - 1) % 64 + 1
        if self.transpose and self.rd_transpose:
            return True
        if self.transpose and self.pixels and channels % (2 if self.elem16 else 4):
            return True
        return self.elem16 and (self.transpose or self.rd_transpose) and channels > 32

    def pixel_mode(self) -> bool:
        return self.transpose and self.pixels

    def released_per_group(self) -> int:
        if self.pixel_mode():
            return self.channels
        return 4 if self.elem16 else 8

    def input_beats(self) -> int:
        count = self.write.beats()
        if not self.transpose:
            return count
        per_group = self.released_per_group()
        if count % per_group:
            raise ValueError("write count is not a multiple of the released beats per group")
        if self.pixel_mode():
            return count
        return self.group * count // per_group

    def gather_window(self) -> int:
        return 4 if self.elem16 else 8

    def gathers_per_chunk(self) -> int:
        window = self.gather_window()
        return window * ((self.channels + window - 1) // window)

    def output_beats(self) -> int:
        count = self.read.beats()
        if not self.rd_transpose:
            return count
        if count % self.gathers_per_chunk():
            raise ValueError("read count is not a multiple of the gather beats per chunk")
        return self.channels * count // self.gathers_per_chunk()

    def registers(self) -> List[tuple]:
        """Offset and value of every staging register, in address order."""
        regs = [(REG_D_CTRL, self.d_ctrl()),
                (REG_D_SKEW_ROW, self.skew_row & 0xFFFFFFFF),
                (REG_D_SKEW_LOW, self.skew_low & 0x3F)]
        for offset, gen in ((REG_W_BASE, self.write), (REG_R_BASE, self.read)):
            regs += [(offset + 0x00, gen.base & ADDR_MASK),
                     (offset + 0x04, int(gen.pairs) << 15 | gen.lane & ADDR_MASK),
                     (offset + 0x08, gen.slice & ADDR_MASK),
                     (offset + 0x0C, gen.count_word())]
            regs += [(offset + 0x10 + 4 * level, gen.strides[level] & ADDR_MASK) for level in range(4)]
        return regs

    @classmethod
    def from_registers(cls, values: dict) -> "Descriptor":
        def generator(offset):
            count = values.get(offset + 0x0C, 0)
            return Generator(base=values.get(offset, 0) & ADDR_MASK,
                             lane=values.get(offset + 0x04, 0) & ADDR_MASK,
                             slice=values.get(offset + 0x08, 0) & ADDR_MASK,
                             counts=[(count >> (8 * level)) & 0xFF for level in range(4)],
                             strides=[values.get(offset + 0x10 + 4 * level, 0) & ADDR_MASK
                                      for level in range(4)],
                             pairs=bool(values.get(offset + 0x04, 0) >> 15 & 1))

        d_ctrl = values.get(REG_D_CTRL, 0)
        return cls(drain=bool(d_ctrl & 1), transpose=bool(d_ctrl >> 1 & 1), elem16=bool(d_ctrl >> 2 & 1),
                   group=d_ctrl >> 3 & 0xF, pixels=bool(d_ctrl >> 7 & 1), channels=(d_ctrl >> 16 & 0x3F) + 1,
                   rd_transpose=bool(d_ctrl >> 22 & 1), last_bytes=d_ctrl >> 8 & 0x7F,
                   skew_row=values.get(REG_D_SKEW_ROW, 0) & 0xFFFFFFFF,
                   skew_low=values.get(REG_D_SKEW_LOW, 0) & 0x3F,
                   write=generator(REG_W_BASE), read=generator(REG_R_BASE))


@dataclass
class InputBeat:
    data: bytes
    keep: int = ALL_KEEP
    last: bool = False


@dataclass
class OutputBeat:
    data: bytes
    defined: int
    keep: int
    last: bool


def parity(value: int) -> int:
    return bin(value).count("1") & 1


def bank_of(block: int, skew_row: int, skew_low: int) -> int:
    """Bank of a 12-bit block index under the descriptor's skew fields."""
    row = block >> 4 & 0xFF
    low = block & 0xF
    bank = 0
    bank |= (low & 1) ^ parity(row & skew_row & 0xFF) ^ parity((low >> 1) & skew_low & 0x7)
    bank |= ((low >> 1 & 1) ^ parity(row & skew_row >> 8 & 0xFF) ^ parity((low >> 2) & skew_low >> 3 & 0x3)) << 1
    bank |= ((low >> 2 & 1) ^ parity(row & skew_row >> 16 & 0xFF) ^ ((low >> 3) & skew_low >> 5 & 1)) << 2
    bank |= ((low >> 3 & 1) ^ parity(row & skew_row >> 24 & 0xFF)) << 3
    return bank


def beat_is_conflict_free(addresses: List[int], skew_row: int, skew_low: int) -> bool:
    """True when the 16 blocks are aligned and land in 16 distinct banks."""
    if any(address % BLOCK_BYTES for address in addresses):
        return False
    banks = {bank_of(address >> 3, skew_row, skew_low) for address in addresses}
    return len(banks) == BLOCKS_PER_BEAT


def release_group(desc: Descriptor, group_beats: List[bytes]) -> List[tuple]:
    """Released beats of one transpose group, as (data, written byte mask) pairs."""
    released = []
    for r in range(desc.released_per_group()):
        data = bytearray(BEAT_BYTES)
        mask = 0
        for block in range(BLOCKS_PER_BEAT):
            if desc.elem16:
                element = 16 * (block // 4) + 4 * r + block % 4
                for channel in range(min(desc.group, 4)):
                    for half in range(2):
                        byte = 8 * block + 2 * channel + half
                        data[byte] = group_beats[channel][2 * element + half]
                        mask |= 1 << byte
            else:
                element = 32 * (block // 4) + 4 * r + block % 4
                for channel in range(min(desc.group, 8)):
                    byte = 8 * block + channel
                    data[byte] = group_beats[channel][element]
                    mask |= 1 << byte
        released.append((bytes(data), mask))
    return released


def pair_byte(desc: Descriptor, group_beats: List[bytes], pair: int, byte: int) -> int:
    """Byte of a pixel pair: the first element's channels, then the second's."""
    size = desc.channels * (2 if desc.elem16 else 1)
    element = 2 * pair + byte // size
    within = byte % size
    if desc.elem16:
        return group_beats[within // 2][2 * element + within % 2]
    return group_beats[within][element]


def release_pixels(desc: Descriptor, group_beats: List[bytes]) -> List[tuple]:
    """Released beats of one pixel-transpose group, whole blocks of pixel pairs."""
    pairs_per_slice = 8 if desc.elem16 else 16
    beats_per_window = pairs_per_slice // 4
    released = []
    for r in range(desc.channels):
        window = r // beats_per_window
        data = bytearray(BEAT_BYTES)
        for block in range(BLOCKS_PER_BEAT):
            pair = pairs_per_slice * (block // 4) + 4 * (r % beats_per_window) + block % 4
            for k in range(BLOCK_BYTES):
                data[BLOCK_BYTES * block + k] = pair_byte(desc, group_beats, pair, 8 * window + k)
        released.append((bytes(data), ALL_KEEP))
    return released


def pair_byte_cycle(desc: Descriptor, byte: int) -> tuple:
    """Staging cycle of a group in which a pair byte is on the port, with the row and the access."""
    size = desc.channels * (2 if desc.elem16 else 1)
    element_bytes = 2 if desc.elem16 else 1
    row = (byte % size) // element_bytes
    if byte < size:
        return row, row, "write"
    return desc.channels + row, row, "read"


def gather_beats(desc: Descriptor, half: bytearray, written: bytearray) -> List[tuple]:
    """Data and defined flags of every gather beat of a read-side transpose."""
    result = []
    for addresses in desc.read.block_addresses():
        data = bytearray(BEAT_BYTES)
        defined = 0
        for block, start in enumerate(addresses):
            for k in range(BLOCK_BYTES):
                address = (start + k) & ADDR_MASK
                byte = BLOCK_BYTES * block + k
                if written[address]:
                    data[byte] = half[address]
                    defined |= 1 << byte
        result.append((bytes(data), defined))
    return result


def turn_output(desc: Descriptor, gathers: List[tuple]) -> List[tuple]:
    """Output beats of a read-side transpose as (data, defined) pairs."""
    window = desc.gather_window()
    outputs = []
    for chunk_start in range(0, len(gathers), desc.gathers_per_chunk()):
        for channel in range(desc.channels):
            first = chunk_start + window * (channel // window)
            i = channel % window
            data = bytearray(BEAT_BYTES)
            defined = 0
            for x in range(BEAT_BYTES // (2 if desc.elem16 else 1)):
                if desc.elem16:
                    block = 4 * (x // 16) + (x % 16) // 4
                    g = x % 4
                    pairs = [(2 * x, BLOCK_BYTES * block + 2 * i), (2 * x + 1, BLOCK_BYTES * block + 2 * i + 1)]
                else:
                    block = 4 * (x // 32) + (x % 32) // 8
                    g = x % 8
                    pairs = [(x, BLOCK_BYTES * block + i)]
                source, source_defined = gathers[first + g]
                for out_byte, in_byte in pairs:
                    data[out_byte] = source[in_byte]
                    if source_defined >> in_byte & 1:
                        defined |= 1 << out_byte
            outputs.append((bytes(data), defined))
    return outputs


def write_beats(desc: Descriptor, beats: List[InputBeat]) -> List[tuple]:
    """The beats that the write generator addresses, as (data, written byte mask) pairs."""
    if len(beats) != desc.input_beats():
        raise ValueError(f"descriptor takes {desc.input_beats()} input beats, got {len(beats)}")
    if desc.pixel_mode():
        result = []
        for start in range(0, len(beats), desc.channels):
            result += release_pixels(desc, [beat.data for beat in beats[start:start + desc.channels]])
        return result
    if desc.transpose:
        result = []
        for start in range(0, len(beats), desc.group):
            result += release_group(desc, [beat.data for beat in beats[start:start + desc.group]])
        return result
    result = [(beat.data, ALL_KEEP) for beat in beats]
    if beats and not desc.drain:
        result[-1] = (beats[-1].data, beats[-1].keep & ALL_KEEP)
    return result


class TileBuffer:
    """Two 32 KB halves used in turn by successive descriptors."""

    def __init__(self):
        self.halves = [bytearray(HALF_BYTES), bytearray(HALF_BYTES)]
        self.next_half = 0

    def reset(self):
        self.next_half = 0

    def convert(self, desc: Descriptor, beats: List[InputBeat]) -> List[OutputBeat]:
        half = self.halves[self.next_half]
        self.next_half ^= 1
        written = bytearray(HALF_BYTES)

        for (data, mask), addresses in zip(write_beats(desc, beats), desc.write.block_addresses()):
            for block, start in enumerate(addresses):
                for k in range(BLOCK_BYTES):
                    byte = BLOCK_BYTES * block + k
                    if mask >> byte & 1:
                        address = (start + k) & ADDR_MASK
                        half[address] = data[byte]
                        written[address] = 1

        beats_read = gather_beats(desc, half, written)
        if desc.rd_transpose:
            desc.output_beats()
            beats_read = turn_output(desc, beats_read)
        outputs = []
        for index, (data, defined) in enumerate(beats_read):
            last = index == len(beats_read) - 1
            keep = ALL_KEEP
            if last and desc.last_bytes:
                keep = (1 << desc.last_bytes) - 1
            outputs.append(OutputBeat(data, defined, keep, last))
        return outputs


def convert(desc: Descriptor, beats: List[InputBeat], buffer: Optional[TileBuffer] = None) -> List[OutputBeat]:
    """Output beats of one descriptor; bytes outside `defined` are unspecified."""
    if buffer is None:
        buffer = TileBuffer()
    return buffer.convert(desc, beats)


def input_beats_with_last(desc: Descriptor, data: List[bytes], last_keep: int = ALL_KEEP) -> List[InputBeat]:
    """Input beats of a descriptor with TLAST on the last one and its keep."""
    beats = [InputBeat(bytes(chunk), ALL_KEEP, False) for chunk in data]
    if beats:
        beats[-1].last = True
        beats[-1].keep = last_keep
    return beats
