import subprocess
import sys
from pathlib import Path

import pytest

from lcu_model import (ALL_KEEP, Descriptor, Generator, InputBeat, TileBuffer, bank_of,
                       beat_is_conflict_free, convert, input_beats_with_last, pair_byte_cycle, release_group,
                       release_pixels, write_beats)


def contiguous(base=0, beats=1):
    return Generator(base=base, lane=8, slice=32, counts=[beats - 1, 0, 0, 0], strides=[128, 0, 0, 0])


def pattern(beat, salt=0):
    return bytes((beat * 37 + byte * 3 + salt) & 0xFF for byte in range(128))


# address generators

def test_post_modify_two_levels():
    gen = Generator(base=0x100, counts=[2, 1, 0, 0], strides=[0x10, 0x200, 0, 0])
    assert gen.bases() == [0x100, 0x110, 0x120, 0x320, 0x330, 0x340]


def test_post_modify_four_levels_count():
    gen = Generator(counts=[1, 2, 1, 2], strides=[1, 10, 100, 1000])
    assert gen.beats() == 2 * 3 * 2 * 3
    bases = gen.bases()
    assert bases[:7] == [0, 1, 11, 12, 22, 23, 123]
    assert bases[12] == bases[11] + 1000


def test_addresses_wrap_and_negative_stride():
    gen = Generator(base=0x7FF8, counts=[2, 0, 0, 0], strides=[0x10, 0, 0, 0])
    assert gen.bases() == [0x7FF8, 0x0008, 0x0018]
    back = Generator(base=0x40, counts=[2, 0, 0, 0], strides=[0x7FF0, 0, 0, 0])
    assert back.bases() == [0x40, 0x30, 0x20]


def test_block_address_lane_and_slice():
    gen = Generator(lane=0x100, slice=0x1000)
    assert gen.block_address(0x8, 0) == 0x8
    assert gen.block_address(0x8, 5) == 0x8 + 0x100 + 0x1000
    assert gen.block_address(0x8, 15) == 0x8 + 3 * 0x100 + 3 * 0x1000
    assert contiguous().block_addresses()[0] == [8 * j for j in range(16)]


def test_block_address_in_pairs():
    gen = Generator(lane=0x100, slice=0x1000, pairs=True)
    assert [gen.block_address(0x8, block) for block in range(4)] == [0x8, 0x10, 0x108, 0x110]
    assert gen.block_address(0x8, 5) == 0x8 + 8 + 0x1000
    assert gen.block_address(0x8, 15) == 0x8 + 8 + 0x100 + 3 * 0x1000
    assert Generator(lane=16, slice=32, pairs=True).block_addresses()[0] == [8 * j for j in range(16)]


def test_misaligned_beat_touches_seventeen_blocks():
    addresses = contiguous(base=4).block_addresses()[0]
    blocks = {(address + k) >> 3 for address in addresses for k in range(8)}
    assert len(blocks) == 17


# write, read and keep

def test_contiguous_copy():
    desc = Descriptor(write=contiguous(beats=2), read=contiguous(beats=2))
    beats = input_beats_with_last(desc, [pattern(0), pattern(1)])
    out = convert(desc, beats)
    assert [o.data for o in out] == [pattern(0), pattern(1)]
    assert all(o.defined == ALL_KEEP for o in out)
    assert [o.last for o in out] == [False, True]
    assert [o.keep for o in out] == [ALL_KEEP, ALL_KEEP]


def test_last_bytes_sets_keep_of_last_beat_only():
    desc = Descriptor(drain=True, last_bytes=5, write=contiguous(beats=2), read=contiguous(beats=2))
    out = convert(desc, input_beats_with_last(desc, [pattern(0), pattern(1)]))
    assert out[0].keep == ALL_KEEP
    assert out[1].keep == 0x1F


def test_keep_used_on_last_input_beat_only():
    desc = Descriptor(write=contiguous(beats=2), read=contiguous(beats=2))
    beats = [InputBeat(pattern(0), keep=0x0F, last=False), InputBeat(pattern(1), keep=0xF0, last=True)]
    out = convert(desc, beats)
    assert out[0].defined == ALL_KEEP
    assert out[0].data == pattern(0)
    assert out[1].defined == 0xF0
    assert out[1].data[4:8] == pattern(1)[4:8]


def test_drain_input_has_no_keep():
    desc = Descriptor(drain=True, write=contiguous(), read=contiguous())
    out = convert(desc, [InputBeat(pattern(0), keep=0, last=True)])
    assert out[0].defined == ALL_KEEP


def test_later_beat_wins_whole_block():
    gen = Generator(lane=8, slice=32, counts=[1, 0, 0, 0], strides=[0, 0, 0, 0])
    desc = Descriptor(write=gen, read=contiguous())
    out = convert(desc, input_beats_with_last(desc, [pattern(0), pattern(1)]))
    assert out[0].data == pattern(1)


def test_later_beat_wins_in_pieces():
    gen = Generator(lane=8, slice=32, counts=[1, 0, 0, 0], strides=[4, 0, 0, 0])
    desc = Descriptor(write=gen, read=contiguous(beats=2))
    out = convert(desc, input_beats_with_last(desc, [pattern(0), pattern(1)]))
    assert out[0].data[:4] == pattern(0)[:4]
    assert out[0].data[4:] == pattern(1)[:124]
    assert out[1].data[:4] == pattern(1)[124:]
    assert out[1].defined == 0xF


def test_higher_block_wins_inside_a_beat():
    desc = Descriptor(write=Generator(lane=0, slice=0), read=contiguous())
    out = convert(desc, input_beats_with_last(desc, [pattern(0)]))
    assert out[0].data[:8] == pattern(0)[120:128]
    assert out[0].defined == 0xFF
    overlap = Descriptor(write=Generator(lane=4, slice=16), read=contiguous())
    out = convert(overlap, input_beats_with_last(overlap, [pattern(2)]))
    # byte 4 is written by block 0 (byte 4) and block 1 (byte 0); block 1 wins
    assert out[0].data[4] == pattern(2)[8]
    # byte 16 is written by blocks 2 and 4; block 4 wins
    assert out[0].data[16] == pattern(2)[32]
    assert out[0].defined == (1 << 68) - 1


def test_unwritten_bytes_are_undefined_even_if_half_held_data():
    buffer = TileBuffer()
    first = Descriptor(write=contiguous(), read=contiguous())
    convert(first, input_beats_with_last(first, [pattern(0)]), buffer)
    convert(first, input_beats_with_last(first, [pattern(1)]), buffer)
    partial = Descriptor(write=contiguous(), read=contiguous())
    out = convert(partial, [InputBeat(pattern(2), keep=0xFF, last=True)], buffer)
    assert out[0].defined == 0xFF


def test_halves_alternate_and_restart_after_reset():
    buffer = TileBuffer()
    desc = Descriptor(write=contiguous(), read=contiguous())
    used = []
    for beat in range(3):
        used.append(buffer.next_half)
        convert(desc, input_beats_with_last(desc, [pattern(beat)]), buffer)
    assert used == [0, 1, 0]
    buffer.reset()
    assert buffer.next_half == 0
    assert buffer.halves[0][:128] == pattern(2)
    assert buffer.halves[1][:128] == pattern(1)


# transposes

def channel_beats(channels, salt=0):
    return [bytes((17 * c + 5 * x + salt) & 0xFF for x in range(128)) for c in range(channels)]


def test_int8_release_formula():
    desc = Descriptor(transpose=True, group=8)
    beats = channel_beats(8)
    released = release_group(desc, beats)
    assert len(released) == 8
    data, mask = released[1]
    assert mask == ALL_KEEP
    # block 5 of released beat 1 holds pixel 32 + 4 + 1
    assert data[40:48] == bytes(beats[c][37] for c in range(8))
    data, _ = released[7]
    assert data[120:128] == bytes(beats[c][127] for c in range(8))


def test_int8_nchw_to_nhwc():
    write = Generator(lane=8, slice=256, counts=[7, 0, 0, 0], strides=[32, 0, 0, 0])
    read = contiguous(beats=8)
    desc = Descriptor(transpose=True, group=8, write=write, read=read)
    channels = channel_beats(8, salt=3)
    out = convert(desc, input_beats_with_last(desc, channels))
    image = b"".join(o.data for o in out)
    for pixel in range(128):
        for channel in range(8):
            assert image[8 * pixel + channel] == channels[channel][pixel]
    assert all(o.defined == ALL_KEEP for o in out)


def test_group_below_eight_leaves_channels_unwritten():
    write = Generator(lane=8, slice=256, counts=[7, 0, 0, 0], strides=[32, 0, 0, 0])
    desc = Descriptor(transpose=True, group=3, write=write, read=contiguous(beats=8))
    assert desc.input_beats() == 3
    out = convert(desc, input_beats_with_last(desc, channel_beats(3)))
    row_mask = sum(0x07 << (8 * block) for block in range(16))
    assert all(o.defined == row_mask for o in out)


def test_elem16_release_formula():
    desc = Descriptor(transpose=True, elem16=True, group=4)
    beats = channel_beats(4, salt=9)
    released = release_group(desc, beats)
    assert len(released) == 4
    data, mask = released[2]
    assert mask == ALL_KEEP
    # block 6 of released beat 2 holds element 16 + 8 + 2
    for channel in range(4):
        assert data[48 + 2 * channel] == beats[channel][52]
        assert data[48 + 2 * channel + 1] == beats[channel][53]


def test_input_beats_of_transposes():
    int8 = Descriptor(transpose=True, group=8, write=Generator(counts=[15, 0, 0, 0]))
    assert int8.input_beats() == 16
    bf16 = Descriptor(transpose=True, elem16=True, group=4, write=Generator(counts=[7, 0, 0, 0]))
    assert bf16.input_beats() == 8
    narrow = Descriptor(transpose=True, group=4, write=Generator(counts=[7, 0, 0, 0]))
    assert narrow.input_beats() == 4
    with pytest.raises(ValueError):
        Descriptor(transpose=True, group=8, write=Generator(counts=[5, 0, 0, 0])).input_beats()


def test_transpose_ignores_keep():
    write = Generator(lane=8, slice=256, counts=[7, 0, 0, 0], strides=[32, 0, 0, 0])
    desc = Descriptor(transpose=True, group=8, write=write, read=contiguous(beats=8))
    beats = input_beats_with_last(desc, channel_beats(8), last_keep=0)
    out = convert(desc, beats)
    assert all(o.defined == ALL_KEEP for o in out)


def stride(value):
    return value % 32768


def nhwc_image(out):
    return b"".join(o.data for o in out)


def test_pixel_transpose_twenty_channels_to_nhwc():
    write = Generator(lane=40, slice=640, counts=[3, 4, 1, 0], strides=[160, stride(-472), 2048, 0])
    desc = Descriptor(transpose=True, pixels=True, channels=20, write=write, read=contiguous(beats=40))
    assert desc.input_beats() == 40
    channels = channel_beats(20, salt=1) + channel_beats(20, salt=2)
    out = convert(desc, input_beats_with_last(desc, channels))
    image = nhwc_image(out)
    for group in range(2):
        for pixel in range(128):
            for channel in range(20):
                assert image[2560 * group + 20 * pixel + channel] == channels[20 * group + channel][pixel]
    assert all(o.defined == ALL_KEEP for o in out)


def test_pixel_transpose_releases_whole_aligned_blocks():
    write = Generator(lane=40, slice=640, counts=[3, 4, 1, 0], strides=[160, stride(-472), 2048, 0])
    desc = Descriptor(transpose=True, pixels=True, channels=20, write=write)
    released = release_pixels(desc, channel_beats(20))
    assert len(released) == 20
    assert all(mask == ALL_KEEP for _, mask in released)
    for addresses in write.block_addresses():
        assert all(address % 8 == 0 for address in addresses)
        assert beat_is_conflict_free(addresses, 0x02010000, 0)


def test_pixel_transpose_of_eight_channels_matches_group_transpose():
    beats = channel_beats(8, salt=4)
    group = Descriptor(transpose=True, group=8, read=contiguous(beats=8),
                       write=Generator(lane=8, slice=256, counts=[7, 0, 0, 0], strides=[32, 0, 0, 0]))
    pixels = Descriptor(transpose=True, pixels=True, channels=8, read=contiguous(beats=8),
                        write=Generator(lane=16, slice=256, counts=[3, 1, 0, 0], strides=[64, stride(-184), 0, 0]))
    first = convert(group, input_beats_with_last(group, beats))
    second = convert(pixels, input_beats_with_last(pixels, beats))
    assert nhwc_image(first) == nhwc_image(second)


def test_pixel_transpose_bf16_six_channels():
    write = Generator(lane=24, slice=192, counts=[1, 2, 0, 0], strides=[96, stride(-88), 0, 0])
    desc = Descriptor(transpose=True, pixels=True, elem16=True, channels=6, write=write, read=contiguous(beats=6))
    beats = channel_beats(6, salt=7)
    out = convert(desc, input_beats_with_last(desc, beats))
    image = nhwc_image(out)
    for element in range(64):
        for channel in range(6):
            for half in range(2):
                assert image[12 * element + 2 * channel + half] == beats[channel][2 * element + half]
    assert all(o.defined == ALL_KEEP for o in out)


def test_pixel_transpose_in_chunks_of_a_wide_tensor():
    # 72 channels: a chunk of 64 and a chunk of 8, pixels 72 bytes apart
    buffer = TileBuffer()
    beats = channel_beats(72, salt=5)
    wide = Descriptor(transpose=True, pixels=True, channels=64, read=contiguous(beats=72),
                      write=Generator(lane=144, slice=2304, counts=[3, 7, 1, 0],
                                      strides=[576, stride(8 - 1728), stride(72 - 1784), 0]))
    narrow = Descriptor(transpose=True, pixels=True, channels=8, read=contiguous(beats=72),
                        write=Generator(base=64, lane=144, slice=2304, counts=[3, 1, 0, 0],
                                        strides=[576, stride(72 - 1728), 0, 0]))
    half = buffer.halves[0]
    written = bytearray(32768)
    for desc, chunk in ((wide, beats[:64]), (narrow, beats[64:])):
        for (data, mask), addresses in zip(write_beats(desc, input_beats_with_last(desc, chunk)),
                                           desc.write.block_addresses()):
            assert mask == ALL_KEEP
            for block, start in enumerate(addresses):
                assert start % 8 == 0
                half[start:start + 8] = data[8 * block:8 * block + 8]
                written[start:start + 8] = b"\x01" * 8
    assert all(written[:72 * 128])
    for pixel in range(128):
        for channel in range(72):
            assert half[72 * pixel + channel] == beats[channel][pixel]


def test_pixel_bytes_reach_the_port_in_order():
    for elem16, channels in ((False, 20), (False, 64), (True, 6), (True, 32)):
        desc = Descriptor(transpose=True, pixels=True, elem16=elem16, channels=channels)
        size = channels * (2 if elem16 else 1)
        per_cycle = 2 if elem16 else 1
        rows_read = []
        rows_written = []
        for byte in range(2 * size):
            cycle, row, access = pair_byte_cycle(desc, byte)
            assert cycle == byte // per_cycle
            (rows_written if access == "write" else rows_read).append(row)
        assert sorted(set(rows_read)) == list(range(channels))
        assert sorted(set(rows_written)) == list(range(channels))
        assert len(rows_read) == size and len(rows_written) == size
        # a window fills in 8 (4) consecutive cycles, 2C cycles a group
        assert pair_byte_cycle(desc, 2 * size - 1)[0] == 2 * channels - 1


def test_pixel_transpose_count_must_be_a_multiple_of_channels():
    desc = Descriptor(transpose=True, pixels=True, channels=20, write=Generator(counts=[9, 0, 0, 0]))
    with pytest.raises(ValueError):
        desc.input_beats()


def copy_nhwc(base, beats):
    return Generator(base=base, lane=8, slice=32, counts=[beats - 1, 0, 0, 0], strides=[128, 0, 0, 0])


def test_read_transpose_nhwc_sixteen_channels_to_nchw():
    read = Generator(lane=128, slice=512, counts=[7, 1, 0, 0], strides=[16, stride(-104), 0, 0])
    desc = Descriptor(rd_transpose=True, channels=16, write=copy_nhwc(0, 16), read=read)
    image = b"".join(pattern(beat, salt=11) for beat in range(16))
    assert desc.output_beats() == 16
    out = convert(desc, input_beats_with_last(desc, [image[128 * i:128 * i + 128] for i in range(16)]))
    assert len(out) == 16
    for channel in range(16):
        assert out[channel].data == bytes(image[16 * pixel + channel] for pixel in range(128))
        assert out[channel].defined == ALL_KEEP
    assert [o.last for o in out] == [False] * 15 + [True]


def test_read_transpose_twenty_channels_with_a_short_window():
    read = Generator(lane=160, slice=640, counts=[7, 2, 0, 0], strides=[20, stride(-132), 0, 0])
    desc = Descriptor(rd_transpose=True, channels=20, write=copy_nhwc(0, 21), read=read, last_bytes=64)
    image = b"".join(pattern(beat, salt=12) for beat in range(21))
    out = convert(desc, input_beats_with_last(desc, [image[128 * i:128 * i + 128] for i in range(21)]))
    assert len(out) == 20
    for channel in range(20):
        assert out[channel].data == bytes(image[20 * pixel + channel] for pixel in range(128))
    assert out[-1].keep == (1 << 64) - 1


def test_read_transpose_bf16_to_nchw():
    read = Generator(lane=64, slice=256, counts=[3, 1, 0, 0], strides=[16, stride(-40), 0, 0])
    desc = Descriptor(drain=True, rd_transpose=True, elem16=True, channels=8, write=copy_nhwc(0, 8), read=read)
    image = b"".join(pattern(beat, salt=13) for beat in range(8))
    out = convert(desc, input_beats_with_last(desc, [image[128 * i:128 * i + 128] for i in range(8)]))
    assert len(out) == 8
    for channel in range(8):
        expect = b"".join(image[16 * element + 2 * channel:16 * element + 2 * channel + 2] for element in range(64))
        assert out[channel].data == expect


def test_read_transpose_blocked16_to_nchw():
    # 32 channels in two 16-channel blocks of 128 pixels each
    read = Generator(lane=128, slice=512, counts=[7, 1, 1, 0], strides=[16, stride(-104), 1928, 0])
    desc = Descriptor(rd_transpose=True, channels=32, write=copy_nhwc(0, 32), read=read)
    image = b"".join(pattern(beat, salt=14) for beat in range(32))
    out = convert(desc, input_beats_with_last(desc, [image[128 * i:128 * i + 128] for i in range(32)]))
    assert len(out) == 32
    for channel in range(32):
        block = channel // 16
        assert out[channel].data == bytes(image[2048 * block + 16 * pixel + channel % 16] for pixel in range(128))


def test_read_transpose_count_must_be_whole_chunks():
    desc = Descriptor(rd_transpose=True, channels=20, read=Generator(counts=[15, 0, 0, 0]))
    with pytest.raises(ValueError):
        desc.output_beats()
    assert Descriptor(rd_transpose=True, channels=20, read=Generator(counts=[23, 1, 0, 0])).output_beats() == 40


def test_refused_descriptors():
    assert Descriptor(transpose=True, rd_transpose=True).refused()
    assert Descriptor(transpose=True, pixels=True, channels=20).refused() is False
    assert Descriptor(transpose=True, pixels=True, channels=18).refused()
    assert Descriptor(transpose=True, pixels=True, elem16=True, channels=6).refused() is False
    assert Descriptor(transpose=True, pixels=True, elem16=True, channels=7).refused()
    assert Descriptor(rd_transpose=True, elem16=True, channels=33).refused()
    assert Descriptor(transpose=True, elem16=True, group=4, channels=40).refused()
    assert Descriptor(rd_transpose=True, channels=64).refused() is False
    # PIXELS alone changes nothing, and a plain descriptor ignores CHANNELS
    assert Descriptor(pixels=True, channels=3).refused() is False
    assert Descriptor(channels=64).refused() is False


# bank skew

def test_contiguous_beat_is_conflict_free_without_skew():
    assert beat_is_conflict_free(contiguous().block_addresses()[0], 0, 0)
    assert not beat_is_conflict_free(contiguous(base=4).block_addresses()[0], 0, 0)


def test_row_stride_needs_row_skew():
    gen = Generator(lane=256, slice=1024)
    addresses = gen.block_addresses()[0]
    assert not beat_is_conflict_free(addresses, 0, 0)
    assert beat_is_conflict_free(addresses, 0x10080402, 0)


def test_nhwc_released_beats_conflict_free_with_skew():
    write = Generator(lane=8, slice=256, counts=[7, 0, 0, 0], strides=[32, 0, 0, 0])
    for addresses in write.block_addresses():
        assert not beat_is_conflict_free(addresses, 0, 0)
        assert beat_is_conflict_free(addresses, 0x04020000, 0)


def test_bank_of_low_fold():
    assert bank_of(0b0000_0000_0010, 0, 0) == 0b0010
    # skew_low bit 0 folds block bit 1 into bank bit 0
    assert bank_of(0b0000_0000_0010, 0, 0b000001) == 0b0011
    # skew_low bit 5 folds block bit 3 into bank bit 2
    assert bank_of(0b0000_0000_1000, 0, 0b100000) == 0b1100
    # skew_row byte 3 folds row bits into bank bit 3
    assert bank_of(0b0000_0001_0000, 0x01000000, 0) == 0b1000


# NHWC and 16-channel blocks

def nhwc_blocks(to_blocks, drain, channels, pixels):
    """Descriptor of the interface's programming for this conversion."""
    blocks = (channels + 15) // 16
    beats = (pixels * channels + 127) // 128
    descending = not to_blocks and channels % 16 != 0
    nhwc = contiguous(beats=beats)
    blocked = Generator(base=16 * (blocks - 1) if descending else 0, lane=channels, slice=2 * channels,
                        counts=[pixels // 8 - 1, blocks - 1, 0, 0],
                        strides=[8 * channels, ((-16 if descending else 16) - (pixels - 8) * channels) & 0x7FFF,
                                 0, 0],
                        pairs=True)
    if to_blocks:
        return Descriptor(drain=drain, write=nhwc, read=blocked)
    return Descriptor(drain=drain, last_bytes=pixels * channels % 128, write=blocked, read=nhwc)


def tensor(channels, pixels):
    return [[(p * 7 + c * 13 + p * c) & 0xFF for c in range(channels)] for p in range(pixels)]


def nhwc_beats(values):
    flat = bytes(byte for pixel in values for byte in pixel)
    flat += bytes(-len(flat) % 128)
    return [flat[i:i + 128] for i in range(0, len(flat), 128)]


def block_beat(values, block, octet):
    data = bytearray(128)
    for t in range(8):
        for c in range(16):
            channel = 16 * block + c
            if channel < len(values[0]):
                data[16 * t + c] = values[8 * octet + t][channel]
    return bytes(data)


@pytest.mark.parametrize("drain", [False, True])
@pytest.mark.parametrize("channels,pixels", [(32, 128), (17, 32), (20, 64), (24, 48), (48, 64), (64, 512)])
def test_nhwc_to_sixteen_channel_blocks(channels, pixels, drain):
    values = tensor(channels, pixels)
    desc = nhwc_blocks(True, drain, channels, pixels)
    keep = (1 << (pixels * channels % 128 or 128)) - 1
    out = convert(desc, input_beats_with_last(desc, nhwc_beats(values), keep))
    assert len(out) == (channels + 15) // 16 * pixels // 8
    for index, beat in enumerate(out):
        block, octet = divmod(index, pixels // 8)
        expected = block_beat(values, block, octet)
        for byte in range(128):
            if 16 * block + byte % 16 < channels:
                assert beat.defined >> byte & 1
                assert beat.data[byte] == expected[byte]


@pytest.mark.parametrize("drain", [False, True])
@pytest.mark.parametrize("channels,pixels", [(32, 128), (17, 32), (20, 64), (24, 48), (48, 64), (64, 512)])
def test_sixteen_channel_blocks_to_nhwc(channels, pixels, drain):
    values = tensor(channels, pixels)
    blocks = (channels + 15) // 16
    order = range(blocks - 1, -1, -1) if channels % 16 else range(blocks)
    data = [block_beat(values, block, octet) for block in order for octet in range(pixels // 8)]
    desc = nhwc_blocks(False, drain, channels, pixels)
    out = convert(desc, input_beats_with_last(desc, data))
    flat = b"".join(beat.data for beat in out)[:pixels * channels]
    assert flat == bytes(byte for pixel in values for byte in pixel)
    assert out[-1].keep == (1 << (pixels * channels % 128)) - 1 if pixels * channels % 128 else ALL_KEEP


def test_partial_last_block_in_rising_order_overwrites_the_next_pixel():
    values = tensor(20, 16)
    desc = nhwc_blocks(False, False, 20, 16)
    desc.write.base = 0
    desc.write.strides[1] = (16 - 8 * 20) & 0x7FFF
    data = [block_beat(values, block, octet) for block in range(2) for octet in range(2)]
    out = convert(desc, input_beats_with_last(desc, data))
    flat = b"".join(beat.data for beat in out)[:320]
    assert flat != bytes(byte for pixel in values for byte in pixel)


def test_worked_case_with_pairs_on_the_nhwc_side():
    # input lane 4s+q holds channels 8q..8q+7 of pixel 4i+s
    values = tensor(32, 128)
    write = Generator(lane=2048, slice=16, counts=[31, 0, 0, 0], strides=[64, 0, 0, 0], pairs=True)
    desc = Descriptor(write=write, read=contiguous(beats=32))
    out = convert(desc, input_beats_with_last(desc, nhwc_beats(values)))
    assert [beat.data for beat in out] == [block_beat(values, b, m) for b in range(2) for m in range(16)]
    for addresses in write.block_addresses():
        assert not beat_is_conflict_free(addresses, 0, 0)
        assert beat_is_conflict_free(addresses, 0x10001000, 0)


@pytest.mark.parametrize("to_blocks", [True, False])
def test_thirty_two_channels_conflict_free_with_the_given_masks(to_blocks):
    desc = nhwc_blocks(to_blocks, False, 32, 128)
    for gen in (desc.write, desc.read):
        for addresses in gen.block_addresses():
            assert beat_is_conflict_free(addresses, 0x00010000, 0x08)
    assert not all(beat_is_conflict_free(addresses, 0, 0)
                   for gen in (desc.write, desc.read) for addresses in gen.block_addresses())


# registers

def test_register_round_trip():
    desc = Descriptor(drain=True, transpose=True, elem16=True, group=4, last_bytes=100,
                      skew_row=0x12345678, skew_low=0x2A,
                      write=Generator(1, 2, 3, [4, 5, 6, 7], [8, 9, 10, 0x7FFF]),
                      read=Generator(0x7000, 8, 32, [255, 0, 1, 0], [128, 0, 5, 6]))
    regs = dict(desc.registers())
    assert regs[0x20] == 1 | 2 | 4 | 4 << 3 | 100 << 8
    assert regs[0x3C] == 0x07060504
    assert regs[0x5C] == 0x000100FF
    assert Descriptor.from_registers(regs) == desc


def test_register_round_trip_of_pairs():
    desc = nhwc_blocks(True, True, 32, 128)
    regs = dict(desc.registers())
    assert regs[0x34] == 8
    assert regs[0x54] == 0x8020
    assert regs[0x5C] == 0x010F
    assert regs[0x64] == 0x7110
    assert Descriptor.from_registers(regs) == desc


def test_register_round_trip_of_the_turn_fields():
    desc = Descriptor(transpose=True, pixels=True, channels=64, rd_transpose=False)
    regs = dict(desc.registers())
    assert regs[0x20] == 2 | 8 << 3 | 1 << 7 | 63 << 16
    assert Descriptor.from_registers(regs) == desc
    desc = Descriptor(drain=True, rd_transpose=True, channels=20, elem16=True)
    regs = dict(desc.registers())
    assert regs[0x20] == 1 | 4 | 8 << 3 | 19 << 16 | 1 << 22
    assert Descriptor.from_registers(regs) == desc


# vector files

def test_vector_files_match_the_model():
    script = Path(__file__).resolve().parent / "make_cases.py"
    result = subprocess.run([sys.executable, str(script), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
