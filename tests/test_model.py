"""Reference model arithmetic against hand-worked values"""

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import nsr_model as m  # noqa: E402


# Requantization

@pytest.mark.parametrize("acc, shift, expected", [
    (5, 1, 3),              # 2.5 rounds up
    (-5, 1, -2),            # -2.5 rounds up
    (6, 2, 2),              # 1.5 rounds up
    (-6, 2, -1),            # -1.5 rounds up
    (-7, 2, -2),            # -1.75 rounds to nearest
    (1000, 2, 127),
    (-1000, 2, -128),
    (127, 0, 127),
    (128, 0, 127),
    (-129, 0, -128),
    (-4194304, 23, 0),      # -0.5 rounds up
    (-8388608, 23, -1),
    (8388607, 23, 1),
])
def test_requant_rounds_half_up_and_saturates(acc, shift, expected):
    assert m.requant(acc, shift) == expected


def test_requant_shift_above_23_acts_as_23():
    for shift in (24, 27, 31):
        assert m.requant(-4194305, shift) == m.requant(-4194305, 23) == -1
        assert m.requant(4194304, shift) == 1


def test_accumulator_wraps_at_24_bits():
    assert m.wrap24(8388608) == -8388608
    assert m.wrap24(-8388609) == 8388607
    assert m.wrap24(8388607 + 16384) == -8388608 + 16383


# Sigmoid

def segments(rows):
    return [m.Segment(*row) for row in rows]


SIGMOID = segments([
    (-64, 100, 2, 3),
    (-32, 60, 1, 1),
    (-8, 110, 0, 3),
    (0, 128, 1, 2),
    (16, 160, 2, 2),
    (40, 190, 3, 4),
    (80, 230, 5, 5),
    (120, 250, 7, 7),
])


@pytest.mark.parametrize("a, expected", [
    # segment 0 to the left of its own start: d = -13, -13 >> 2 = -4, -13 >> 3 = -2
    (-77, 94),
    # d = -64: -16 - 8 from base 100
    (-128, 76),
    # segment 0 right of its start: d = 20, 5 + 2
    (-44, 107),
    # segment 1 at its start
    (-32, 60),
    # segment 2: d = 7, 7 + 0
    (-1, 117),
    # segment 3: d = 5, 2 + 1
    (5, 131),
    # segment 7: d = 7, 0 + 0
    (127, 250),
])
def test_sigmoid_segments(a, expected):
    assert m.sigmoid(SIGMOID, a) == expected


def test_sigmoid_negative_d_clamps_to_zero():
    low = segments([(0, 10, 0, 0)] + [(100, 0, 7, 7)] * 7)
    # d = -128 - 0: -128 - 128 + 10
    assert m.sigmoid(low, -128) == 0
    # d = -5: 10 - 5 - 5
    assert m.sigmoid(low, -5) == 0
    assert m.sigmoid(low, -4) == 2


def test_sigmoid_clamps_to_255():
    high = segments([(-128, 200, 0, 0)] + [(127, 0, 0, 0)] * 7)
    assert m.sigmoid(high, 0) == 255
    assert m.sigmoid(high, -100) == 255


def test_sigmoid_takes_largest_index_when_starts_repeat():
    steps = segments([(-128, 0, 7, 7)] + [(0, 255, 7, 7)] * 7)
    assert m.sigmoid(steps, -1) == 0
    assert m.sigmoid(steps, 0) == 255
    assert m.sigmoid(steps, -128) == 0


def test_segment_register_round_trip():
    segment = m.Segment(-3, 201, 5, 6)
    data = segment.register()
    assert data == 0xFD | (201 << 8) | (5 << 16) | (6 << 20)
    assert m.Segment.from_register(data) == segment


# Reciprocal table and kernel normalization

def test_reciprocal_table():
    assert len(m.RECIP) == 32
    assert m.RECIP[0] == 64527
    assert m.RECIP[3] == 59074
    assert m.RECIP[31] == 33026
    assert all(value < 1 << 16 for value in m.RECIP)


def test_zero_kernel_sum_takes_center_sample():
    samples = [11, 22, 33, 44, 555, 66, 77, 88, 99]
    assert m.normalize([0] * 9, samples) == 555


def test_full_kernel_sum_saturates():
    # S = 2295, e = 11, q = 3; W = 2295 * 1023; (W * 59074 + 2^26) >> 27 = 1033
    assert m.normalize([255] * 9, [1023] * 9) == 1023


def test_full_kernel_sum_below_saturation():
    # W = 2295000; (2295000 * 59074 + 2^26) >> 27 = 1010
    assert m.normalize([255] * 9, [1000] * 9) == 1010


def test_single_tap():
    # S = 1, e = 0, q = 0: (1023 * 64527 + 2^15) >> 16 = 1007
    taps = [0, 0, 0, 0, 0, 0, 0, 0, 1]
    assert m.normalize(taps, [0] * 8 + [1023]) == 1007


def test_normalization_within_two_percent_of_mean():
    rng = random.Random(7)
    for _ in range(2000):
        taps = [rng.randrange(256) for _ in range(9)]
        samples = [rng.randrange(1024) for _ in range(9)]
        total = sum(taps)
        if total == 0:
            continue
        exact = sum(k * c for k, c in zip(taps, samples)) / total
        assert abs(m.normalize(taps, samples) - exact) <= 0.016 * exact + 1


# Blend

def test_blend_limits():
    assert m.blend(0, 700, 300) == 300
    # (255 * 700 + 300 + 128) >> 8
    assert m.blend(255, 700, 300) == 698
    assert m.blend(128, 1023, 1023) == 1023


# Motion and warp clamps

def test_motion_clamp():
    assert m.clamp_motion(300) == 112
    assert m.clamp_motion(0x10000 - 300) == -112
    assert m.clamp_motion(0x8000) == -112
    assert m.clamp_motion(0x7FFF) == 112
    assert m.clamp_motion(0xFFFF) == -1
    assert m.motion_of((0xFF90 << 16) | 0x0070) == (112, -112)


def ramp_history(height):
    """History whose red channel is the column plus 8 and green the row."""
    return [[m.pack_color(column, v, 0) for column in range(m.HIST_COLS)] for v in range(2 * height)]


def test_warp_at_pixel_is_exact():
    history = ramp_history(4)
    assert m.warp(history, 4, 10, 3, 0, 0) == (18, 3, 0)


def test_warp_bilinear_midpoint():
    history = ramp_history(4)
    # half a pixel right and down: red 18.5 and green 3.5 round up
    assert m.warp(history, 4, 10, 3, 8, 8) == (19, 4, 0)


def test_warp_clamps_left_halo():
    history = ramp_history(4)
    # column -1 at -112: px = -2 * 16 - 112 = -144, clamped to -128 (column -8)
    assert m.warp(history, 4, -2, 2, -112, 0) == (0, 2, 0)


def test_warp_clamps_right_halo():
    history = ramp_history(4)
    # column 64 at +112: px = 2048 + 112 = 2160, clamped to 2159, x0 = 134, fx = 15
    # red = (142 * 1 + 143 * 15) * 16 / 256 = 142.9375, rounded 143
    assert m.warp(history, 4, 128, 2, 112, 0) == (143, 2, 0)


def test_warp_clamps_top_and_bottom():
    history = ramp_history(3)
    assert m.warp(history, 3, 20, 0, 0, -112) == (28, 0, 0)
    # py = 16 * 5 + 112 clamped to 32 * 3 - 17 = 79: y0 = 4, fy = 15 -> green 4.9375
    assert m.warp(history, 3, 20, 5, 0, 112) == (28, 5, 0)


def test_warp_of_single_row_tile():
    history = ramp_history(1)
    # py clamps to 15: rows 0 and 1 only
    assert m.warp(history, 1, 0, 1, 0, 112)[1] == 1
    assert m.warp(history, 1, 0, 0, 0, -112)[1] == 0


# Registers and packing

def random_config(rng):
    w1 = [[[[rng.randrange(-128, 128) for _ in range(8)] for _ in range(3)] for _ in range(3)] for _ in range(8)]
    w2 = [[rng.randrange(-128, 128) for _ in range(8)] for _ in range(10)]
    bias1 = [rng.randrange(-(1 << 23), 1 << 23) for _ in range(8)]
    bias2 = [rng.randrange(-(1 << 23), 1 << 23) for _ in range(10)]
    blend = [m.Segment(rng.randrange(-128, 128), rng.randrange(256), rng.randrange(8), rng.randrange(8))
             for _ in range(8)]
    kernel = [m.Segment(rng.randrange(-128, 128), rng.randrange(256), rng.randrange(8), rng.randrange(8))
              for _ in range(8)]
    return m.Config(w1, w2, bias1, bias2, rng.randrange(24), rng.randrange(24), blend, kernel)


def load(registers, config):
    for address, data in m.conv_writes(config):
        registers.write(m.DEST_CONV, address, data)
    for address, data in m.sigmoid_writes(config.blend):
        registers.write(m.DEST_BLEND, address, data)
    for address, data in m.sigmoid_writes(config.kernel):
        registers.write(m.DEST_KERNEL, address, data)


def test_configuration_round_trip():
    config = random_config(random.Random(3))
    registers = m.Registers()
    load(registers, config)
    assert registers.decode() == config


def test_weight_word_layout():
    config = random_config(random.Random(4))
    words = m.weight_words(config)
    # pass 1, cycle t = (3 * 2 + 1) * 8 + 5 = 61: word 18 + 15, byte 2 * 1 (even) and 3 (odd)
    assert (words[33] >> 16) & 0xFF == config.w1[2][2][1][5] & 0xFF
    assert (words[33] >> 24) & 0xFF == config.w1[3][2][1][5] & 0xFF
    # layer two, pass 4, cycle 6: word 72 + 8 + 1, bytes 4 and 5
    assert (words[81] >> 32) & 0xFF == config.w2[8][6] & 0xFF
    assert (words[81] >> 40) & 0xFF == config.w2[9][6] & 0xFF


def test_group_addresses():
    config = random_config(random.Random(5))
    registers = m.Registers()
    load(registers, config)
    segment = m.Segment(-20, 99, 1, 2)

    # write both sigmoids through their group
    registers.write(m.GROUP_SIGMOID, 2, segment.register())
    assert registers.blend[2] == segment and registers.kernel[2] == segment
    assert registers.weights[2] == m.weight_words(config)[2]

    # write every unit: a weight word and both sigmoids share address 5
    registers.write(m.GROUP_ALL, 5, segment.register())
    assert registers.weights[5] == segment.register()
    assert registers.blend[5] == segment and registers.kernel[5] == segment

    # ignore unknown destinations and register addresses
    before = registers.decode()
    for dest, address in ((0x04, 0), (0x7F, 0), (0x81, 1), (0xFE, 2), (m.DEST_CONV, 0x52),
                          (m.DEST_CONV, 0x108), (m.DEST_CONV, 0x11A), (m.DEST_CONV, 0x122),
                          (m.DEST_BLEND, 8), (m.DEST_KERNEL, 0x100)):
        registers.write(dest, address, m.MASK64)
    assert registers.decode() == before


def test_shift_register_keeps_five_bits():
    registers = m.Registers()
    registers.write(m.DEST_CONV, 0x120, 0xFFFF)
    assert registers.s1 == 31


def test_decode_refuses_unwritten_registers():
    with pytest.raises(ValueError):
        m.Registers().decode()


def test_sample_row_packing():
    row = [(0x100 + x, 0x200 + x) for x in range(66)]
    beats = m.sample_row_packet(row)
    assert len(beats) == 34
    assert beats[0] == (3 << 120) | (33 << 96)
    assert beats[1] == 0x100 | (0x200 << 32) | (0x101 << 64) | (0x201 << 96)
    assert m.unpack_row(beats[1:]) == row


def test_history_packing():
    history = [[(v << 16) | u for u in range(144)] for v in range(2)]
    beats = m.history_beats(m.Tile(1, [], history))
    assert len(beats) == 72
    assert beats[37] & m.MASK32 == (1 << 16) | 4
    assert m.unpack_history(beats, 1) == history


# Stream model

def small_tile(rng, height):
    rows = [[(rng.randrange(1 << 32), rng.randrange(1 << 32)) for _ in range(66)] for _ in range(height)]
    history = [[rng.randrange(1 << 32) for _ in range(144)] for _ in range(2 * height)]
    return m.Tile(height, rows, history)


def test_stream_drops_configuration_inside_open_tile():
    rng = random.Random(9)
    first, second = random_config(rng), random_config(rng)
    tile = small_tile(rng, 2)
    writes = m.config_packet(m.DEST_CONV, m.conv_writes(first))
    writes += m.config_packet(m.DEST_BLEND, m.sigmoid_writes(first.blend))
    writes += m.config_packet(m.DEST_KERNEL, m.sigmoid_writes(first.kernel))
    stream = m.tile_packets(tile)
    inside = stream[:1 + 34] + m.config_packet(m.GROUP_ALL, m.conv_writes(second)) + stream[1 + 34:]
    block = m.Block()
    expected = block.run(writes + stream, m.history_beats(tile))
    block = m.Block()
    assert block.run(writes + inside, m.history_beats(tile)) == expected
    assert expected == m.run_tile(first, tile)
    assert len(expected) == 128


def test_stream_ignores_unknown_kinds_and_stray_rows():
    rng = random.Random(10)
    config = random_config(rng)
    tile = small_tile(rng, 1)
    setup = m.config_packet(m.DEST_CONV, m.conv_writes(config))
    setup += m.config_packet(m.GROUP_SIGMOID, m.sigmoid_writes(config.blend))
    setup += m.config_packet(m.DEST_KERNEL, m.sigmoid_writes(config.kernel))
    noise = [m.header(7, 0, 2), m.header(m.KIND_TILE_START, 0, 0, 5), m.header(m.KIND_SAMPLE_ROW, 0, 33)]
    noise += m.sample_row_packet(tile.rows[0])
    block = m.Block()
    out = block.run(setup + noise + m.tile_packets(tile), m.history_beats(tile))
    assert out == m.run_tile(config, tile)


def test_stream_follows_sample_row_length():
    rng = random.Random(12)
    config = random_config(rng)
    tile = small_tile(rng, 3)
    setup = m.config_packet(m.DEST_CONV, m.conv_writes(config))
    setup += m.config_packet(m.GROUP_SIGMOID, m.sigmoid_writes(config.blend))
    setup += m.config_packet(m.DEST_KERNEL, m.sigmoid_writes(config.kernel))
    # row 0 carries 25 beats, row 1 one beat, the last row 32 beats; a row
    # of length 0 comes first and is not counted; a row of 40 beats is
    # cut to its first 33
    lengths = (25, 1, 32)
    stream = m.tile_start_packet(3) + [m.header(m.KIND_SAMPLE_ROW, 0, 0)]
    for row, length in zip(tile.rows, lengths):
        stream += m.sample_row_packet(row, length)
    padded = m.Tile(3, [row[:2 * length] + [(0, 0)] * (66 - 2 * length) for row, length in zip(tile.rows, lengths)],
                    tile.history)
    block = m.Block()
    out = block.run(setup + stream, m.history_beats(tile))
    assert len(out) == 3 * 64
    assert out == m.run_tile(config, padded)

    long_row = m.sample_row_packet(tile.rows[0])
    long_row[0] = m.header(m.KIND_SAMPLE_ROW, 0, 40)
    long_row += [rng.randrange(1 << 128) for _ in range(7)]
    single = m.Tile(1, tile.rows[:1], tile.history[:2])
    block = m.Block()
    out = block.run(setup + m.tile_start_packet(1) + long_row, m.history_beats(single))
    assert out == m.run_tile(config, single)


def test_output_beat_layout():
    rng = random.Random(11)
    config = random_config(rng)
    config.blend = segments([(-128, 255, 7, 7)] * 8)
    tile = small_tile(rng, 2)
    for row in tile.rows:
        for x in range(66):
            row[x] = (row[x][0], 0)
    beats = m.run_tile(config, tile)
    # blend weight 255 and no motion: each pixel is (255 * g + f + 128) >> 8 with g the history pixel
    beat = beats[5]
    for position, (u, v) in enumerate(((10, 0), (11, 0), (10, 1), (11, 1))):
        pixel = (beat >> (32 * position)) & m.MASK32
        assert pixel >> 30 == 0
        g = m.channels(tile.history[v][u + 8])
        got = m.channels(pixel)
        assert all(abs(got[c] - g[c]) <= 4 for c in range(3))
