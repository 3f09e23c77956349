"""Londrina-NSR test vector generator"""

import argparse
import math
import os
import random
import sys

import nsr_model as m

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
END_MARK = 0x0123456789ABCDEFFEDCBA9876543210
EXTREME_MOTION = [112, -112, 113, -113, 300, -300, 0x7FFF, -0x8000, 111, -111]


# Scenes

def wave(rng, amplitude):
    fx, fy = rng.uniform(0.03, 0.35), rng.uniform(0.03, 0.35)
    px, py = rng.uniform(0, 2 * math.pi), rng.uniform(0, 2 * math.pi)
    return lambda x, y: amplitude * math.sin(fx * x + px) * math.cos(fy * y + py)


def scene(rng):
    """Return a smooth color function of a position in input pixels."""
    layers = [[wave(rng, rng.uniform(150, 350)), wave(rng, rng.uniform(40, 120))] for _ in range(3)]
    offsets = [rng.uniform(350, 650) for _ in range(3)]

    def color(x, y):
        return [offsets[c] + sum(layer(x, y) for layer in layers[c]) for c in range(3)]
    return color


def color_word(rng, values, noise, junk):
    red, green, blue = (m.clamp(int(round(v + rng.gauss(0, noise))), 0, 1023) for v in values)
    word = m.pack_color(red, green, blue)
    if rng.random() < junk:
        word |= rng.randrange(1, 4) << 30
    return word


def motion_word(mx, my):
    return (mx & 0xFFFF) | ((my & 0xFFFF) << 16)


def make_tile(rng, height, motion="smooth", history="scene", junk=0.0):
    current = scene(rng)
    gx, gy = rng.uniform(-60, 60), rng.uniform(-60, 60)
    local_x, local_y = wave(rng, 20), wave(rng, 20)

    # sample rows with their motion
    rows = []
    for r in range(height):
        row = []
        for x in range(-1, m.TILE_WIDTH + 1):
            mx = int(round(gx + local_x(x, r) + rng.gauss(0, 4)))
            my = int(round(gy + local_y(x, r) + rng.gauss(0, 4)))
            if motion == "extreme" and rng.random() < 0.3:
                mx, my = rng.choice(EXTREME_MOTION), rng.choice(EXTREME_MOTION)
            row.append((color_word(rng, current(x, r), 25, junk), motion_word(mx, my)))
        rows.append(row)

    # previous frame over the history window
    frame = []
    for v in range(2 * height):
        line = []
        for u in range(m.HIST_COL_FIRST, m.HIST_COL_FIRST + m.HIST_COLS):
            if history == "noise":
                values = [rng.randrange(1024) for _ in range(3)]
                line.append(color_word(rng, values, 0, junk))
            else:
                values = current(u / 2 - gx / 32, v / 2 - gy / 32)
                line.append(color_word(rng, values, 15, junk))
        frame.append(line)
    return m.Tile(height, rows, frame)


def set_edge_motion(tile):
    """Put the extreme motions on both halo columns, the first and last rows and the corners."""
    values = EXTREME_MOTION
    last = tile.height - 1
    for r in range(tile.height):
        for index, column in enumerate((0, 1, 64, 65)):
            mx = values[(r + index) % len(values)]
            my = values[(r + 3 * index + 1) % len(values)]
            color, _ = tile.rows[r][column]
            tile.rows[r][column] = (color, motion_word(mx, my))
    for column in range(m.ROW_COLS):
        for r, sign in ((0, -1), (last, 1)):
            color, _ = tile.rows[r][column]
            mx = values[column % len(values)]
            tile.rows[r][column] = (color, motion_word(mx, sign * 112 if column % 3 else sign * 300))


# Configurations

def make_sigmoid(rng, center, scale):
    starts = [m.clamp(int(round(center + (i - 4) * scale * 0.9)), -128, 127) for i in range(8)]
    curve = [255 / (1 + math.exp(-(s - center) / scale)) for s in starts]
    segments = []
    for i in range(8):
        if i < 7 and starts[i + 1] > starts[i]:
            slope = (curve[i + 1] - curve[i]) / (starts[i + 1] - starts[i])
        else:
            slope = curve[i] * (1 - curve[i] / 255) / scale
        m_shift, n_shift = min(((a, b) for a in range(8) for b in range(a, 8)),
                               key=lambda pair: abs(2.0 ** -pair[0] + 2.0 ** -pair[1] - slope))
        segments.append(m.Segment(starts[i], m.clamp(int(round(curve[i])), 0, 255), m_shift, n_shift))
    return segments


def step_sigmoid(low, high):
    """Return a sigmoid that gives low below zero and high from zero up."""
    return [m.Segment(-128, low, 7, 7)] + [m.Segment(0, high, 7, 7)] * 7


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def shift_for(values, target):
    peak = percentile([abs(v) for v in values], 0.9)
    shift = 0
    while (peak >> shift) > target and shift < 23:
        shift += 1
    return shift


def make_config(rng, tile, style="normal", layer_one=None):
    """Draw weights and sigmoids, and pick shifts and biases from the tile's own layer statistics.

    With layer_one, that configuration's layer-one weights, biases and shift are kept.
    """
    w1 = [[[[m.clamp(int(round(rng.gauss(0, 22))), -128, 127) for _ in range(8)]
            for _ in range(3)] for _ in range(3)] for _ in range(8)]
    if layer_one is not None:
        w1 = layer_one.w1
    w2 = [[m.clamp(int(round(rng.gauss(0, 40))), -128, 127) for _ in range(8)] for _ in range(10)]
    if style == "step":
        for co in range(2, 10):
            w2[co] = list(w2[1])
    blend = make_sigmoid(rng, rng.uniform(-30, 30), rng.uniform(14, 36))
    kernel = make_sigmoid(rng, rng.uniform(-30, 10), rng.uniform(14, 36))
    config = m.Config(w1, w2, [0] * 8, [0] * 10, 0, 0, blend, kernel)
    probe = m.Tile(min(4, tile.height), tile.rows[:4], tile.history)

    # size layer one
    if layer_one is None:
        trace = m.TileTrace()
        m.run_tile(config, probe, trace)
        acc1 = [[pixel[co] for pixel in trace.acc1] for co in range(8)]
        target = 1000 if style == "saturate" else 100
        config.s1 = shift_for(sum(acc1, []), target)
        config.bias1 = [int(-percentile(values, 0.5) + rng.uniform(-0.2, 0.6) * (100 << config.s1))
                        for values in acc1]
    else:
        config.s1 = layer_one.s1
        config.bias1 = list(layer_one.bias1)

    # size layer two
    trace = m.TileTrace()
    m.run_tile(config, probe, trace)
    acc2 = [[pixel[co] for pixel in trace.acc2] for co in range(10)]
    target = 400 if style == "saturate" else 80
    config.s2 = shift_for(sum(acc2, []), target)
    config.bias2 = [int(-percentile(values, 0.5) + rng.uniform(-0.4, 0.4) * (64 << config.s2))
                    for values in acc2]
    if style == "saturate":
        config.bias1[6] = (1 << 23) - 2000
        config.bias1[7] = -(1 << 23) + 2000
    if style == "step":
        config.bias2[2:] = [config.bias2[1]] * 8
        config.kernel = step_sigmoid(0, 255)
        config.blend = step_sigmoid(0, 255)
    return config


def full_load(config):
    return (m.config_packet(m.DEST_CONV, m.conv_writes(config))
            + m.config_packet(m.DEST_BLEND, m.sigmoid_writes(config.blend))
            + m.config_packet(m.DEST_KERNEL, m.sigmoid_writes(config.kernel)))


# Cases

class Phase:
    def __init__(self):
        self.in_beats = []
        self.hist_beats = []
        self.tiles = []
        self.out_beats = []


class Case:
    """A run's streams, split into phases at each reset."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.phases = [Phase()]

    @property
    def phase(self):
        return self.phases[-1]

    def add(self, beats):
        self.phase.in_beats += beats

    def tile(self, tile, inside=None, lengths=None):
        """Send a tile; inside maps a row index to packets sent before that row,
        and lengths maps a row index to the payload length of its packet."""
        inside = inside or {}
        lengths = lengths or {}
        self.phase.tiles.append((tile.height, len(self.phase.in_beats)))
        self.add(m.tile_start_packet(tile.height))
        for r, row in enumerate(tile.rows):
            self.add(inside.get(r, []))
            self.add(m.sample_row_packet(row, lengths.get(r, m.ROW_PAYLOAD_BEATS)))
        self.phase.hist_beats += m.history_beats(tile)

    def reset(self):
        self.phases.append(Phase())

    def build(self):
        block = m.Block()
        for phase in self.phases:
            block.reset()
            phase.out_beats = block.run(phase.in_beats, phase.hist_beats)
            expected_tiles = sum(height for height, _ in phase.tiles)
            if len(phase.out_beats) != 64 * expected_tiles:
                raise ValueError(f"{self.name}: a tile of the stream does not complete in the model")
            phase.run_tiles = list(block.tiles)

    def statistics(self):
        lines = []
        for index, phase in enumerate(self.phases):
            for config, tile in phase.run_tiles:
                trace = m.TileTrace()
                m.run_tile(config, tile, trace)
                lines.append(f"  phase {index} tile H={tile.height} s1={config.s1} s2={config.s2}: "
                             + describe(trace, phase.out_beats))
        return lines

    def write(self, cases_dir):
        folder = os.path.join(cases_dir, self.name)
        os.makedirs(folder, exist_ok=True)
        meta = [len(self.phases)]
        for phase in self.phases:
            meta += [len(phase.in_beats), len(phase.hist_beats), len(phase.out_beats), len(phase.tiles)]
            for height, start in phase.tiles:
                meta += [height, start]
        streams = {
            "meta": (meta, "phase count, then per phase: ingress, history and output beat counts, "
                           "tile count, and per tile its height and the index of its tile start"),
            "in": (sum((p.in_beats for p in self.phases), []), "ingress beats"),
            "hist": (sum((p.hist_beats for p in self.phases), []), "history beats"),
            "out": (sum((p.out_beats for p in self.phases), []), "expected output beats"),
        }
        for stem, (words, what) in streams.items():
            path = os.path.join(folder, stem + ".hex")
            with open(path, "w") as handle:
                handle.write(f"// {self.name} {what}; made by model/gen_cases.py, "
                             f"rerun with python3 model/gen_cases.py\n")
                handle.write(f"{len(words):032x}\n")
                for word in words:
                    handle.write(f"{word:032x}\n")
                handle.write(f"{END_MARK:032x}\n")


def describe(trace, out_beats):
    a1 = sum(trace.a1, [])
    a2 = sum(trace.a2, [])
    taps = trace.taps
    sums = [sum(k) for k in taps]
    return (f"a1 zero {fraction(a1, lambda v: v == 0)} sat {fraction(a1, lambda v: v == 127)}, "
            f"a2 sat {fraction(a2, lambda v: v in (-128, 127))} beyond 32 {fraction(a2, lambda v: abs(v) > 32)}, "
            f"blend mean {sum(trace.blend) / len(trace.blend):.0f}, "
            f"kernel sum zero {fraction(sums, lambda v: v == 0)} full {fraction(sums, lambda v: v == 2295)}")


def fraction(values, test):
    return f"{100 * sum(1 for v in values if test(v)) / len(values):.0f}%"


def output_summary(case):
    pixels = []
    for phase in case.phases:
        for beat in phase.out_beats:
            for position in range(4):
                pixels += m.channels((beat >> (32 * position)) & m.MASK32)
    if not pixels:
        return "no output"
    mean = sum(pixels) / len(pixels)
    spread = math.sqrt(sum((p - mean) ** 2 for p in pixels) / len(pixels))
    clipped = sum(1 for p in pixels if p in (0, 1023)) / len(pixels)
    return f"output mean {mean:.0f} std {spread:.0f} at 0 or 1023 {100 * clipped:.1f}%"


# Test scenarios

def normal_tile(case, height, **options):
    tile = make_tile(case.rng, height, **options)
    return tile, make_config(case.rng, tile)


def case_single(name, seed, height, junk=0.0):
    case = Case(name, seed)
    tile, config = normal_tile(case, height, junk=junk)
    case.add(full_load(config))
    case.tile(tile)
    return case


def case_reset_mid():
    case = Case("reset_mid", 31)
    tile, config = normal_tile(case, 16)
    case.add(full_load(config))
    case.tile(tile)

    # restart without configuration, which survives the reset
    case.reset()
    case.tile(make_tile(case.rng, 3))
    case.tile(make_tile(case.rng, 4))

    # restart after a reset pulse of one cycle
    case.reset()
    case.tile(make_tile(case.rng, 2))
    return case


def case_reset_stalled():
    case = Case("reset_stalled", 41)
    tile, config = normal_tile(case, 8)
    case.add(full_load(config))
    case.tile(tile)

    case.reset()
    tile, config = normal_tile(case, 4)
    case.add(full_load(config))
    case.tile(tile)
    case.tile(make_tile(case.rng, 8))

    case.reset()
    case.tile(make_tile(case.rng, 4))
    return case


def case_config():
    case = Case("config", 61)
    rng = case.rng
    first, second, third, fourth = (make_tile(rng, height) for height in (2, 2, 3, 3))

    # every unit through 0xFF: addresses 0 to 7 reach the weights and both sigmoids alike
    config = make_config(rng, first)
    sigmoid = make_sigmoid(rng, 0, 24)
    writes = [(address, segment.register()) for address, segment in enumerate(sigmoid)]
    writes += m.conv_writes(config)[8:]
    case.add(m.config_packet(m.GROUP_ALL, writes))
    case.tile(first)

    # both sigmoids through 0x80, then the conv array through 0x01
    config = make_config(rng, second)
    case.add(m.config_packet(m.GROUP_SIGMOID, m.sigmoid_writes(config.blend)))
    case.add(m.config_packet(m.DEST_CONV, m.conv_writes(config)))
    case.tile(second)

    # only the kernel sigmoid through 0x03, and new layer-two weights through 0x01
    config = make_config(rng, third, layer_one=config)
    case.add(m.config_packet(m.DEST_KERNEL, m.sigmoid_writes(config.kernel)))
    layer_two = [write for write in m.conv_writes(config) if write[0] >= 72 and write[0] not in range(0x100, 0x108)]
    case.add(m.config_packet(m.DEST_CONV, [write for write in layer_two if write[0] != 0x120]))
    case.tile(third)

    # packets that must change nothing, then only the blend sigmoid through 0x02
    config = make_config(rng, fourth)
    junk = rng.getrandbits(64)
    for dest in (0x00, 0x04, 0x7F, 0x81, 0xFE):
        case.add(m.config_packet(dest, [(0x000, junk), (0x100, junk), (0x120, junk)]))
    case.add(m.config_packet(m.DEST_CONV, [(address, junk) for address in
                                          (0x052, 0x07F, 0x0FF, 0x108, 0x10F, 0x11A, 0x122, 0x1120, 0x8000)]))
    case.add(m.config_packet(m.GROUP_SIGMOID, [(address, junk) for address in (0x008, 0x010, 0x100, 0x8000)]))
    case.add(m.config_packet(m.DEST_CONV, []))
    case.add([m.header(0x00, 0, 2), m.header(m.KIND_TILE_START, 0, 0, 5), m.header(m.KIND_SAMPLE_ROW, 0, 33)])
    case.add([m.header(0x07, m.DEST_CONV, 1), m.header(m.KIND_CONFIG, m.DEST_CONV, 0)])
    case.add(m.sample_row_packet(fourth.rows[0]))
    repeated = make_sigmoid(rng, 10, 20)
    writes = m.sigmoid_writes(repeated) + m.sigmoid_writes(config.blend)
    case.add(m.config_packet(m.DEST_BLEND, writes))
    case.tile(fourth)

    # shifts above 23 act as 23; biases near a rounding step give layer results of -1, 0 and 1
    fifth = make_tile(rng, 2)
    writes = [(0x120, 24), (0x121, 31)]
    writes += [(0x100 + co, ((1 << 22) + rng.randrange(-20000, 20000)) & m.MASK24) for co in range(8)]
    writes += [(0x110 + co, (rng.choice((1, -1)) * (1 << 22) + rng.randrange(-200, 200)) & m.MASK24)
               for co in range(10)]
    case.add(m.config_packet(m.DEST_CONV, writes))
    case.add(m.config_packet(m.GROUP_SIGMOID, m.sigmoid_writes([m.Segment(0, 128, 0, 0)] * 8)))
    case.tile(fifth)
    return case


def case_config_in_tile():
    case = Case("config_in_tile", 71)
    rng = case.rng
    first, second = make_tile(rng, 6), make_tile(rng, 4)
    old, new = make_config(rng, first), make_config(rng, second)
    case.add(full_load(old))

    # dropped: right after the tile start, and between rows
    dropped = m.config_packet(m.GROUP_ALL, m.conv_writes(new)) + full_load(new)
    case.tile(first, inside={0: m.config_packet(m.GROUP_SIGMOID, m.sigmoid_writes(new.kernel)), 3: dropped})

    # held for the drain, then applied to the next tile
    case.add(full_load(new))
    case.tile(second)
    return case


def case_edges():
    case = Case("edges", 81)
    rng = case.rng

    # extreme motion on halos, the first and last rows, with noise history
    tiles = [make_tile(rng, height, motion="extreme", history="noise", junk=0.5) for height in (3, 1)]
    for tile in tiles:
        set_edge_motion(tile)
    case.add(full_load(make_config(rng, tiles[0])))
    for tile in tiles:
        case.tile(tile)

    # saturating layers
    tile = make_tile(rng, 2, junk=0.5)
    case.add(full_load(make_config(rng, tile, style="saturate")))
    case.tile(tile)

    # kernels that are all zero or all 255, blend weights at both ends
    tile = make_tile(rng, 4, motion="extreme", junk=0.5)
    set_edge_motion(tile)
    case.add(full_load(make_config(rng, tile, style="step")))
    case.tile(tile)

    # rows shorter than 33 beats, one of them the last row of its tile,
    # then a configuration packet and another tile behind it
    tile = make_tile(rng, 4)
    case.add(full_load(make_config(rng, tile)))
    case.tile(tile, lengths={0: 25, 1: 1, 3: 32})
    tile = make_tile(rng, 2)
    case.add(full_load(make_config(rng, tile)))
    case.tile(tile, lengths={1: 17})
    return case


def case_hist_order():
    case = Case("hist_order", 111)
    tile, config = normal_tile(case, 14)
    case.add(full_load(config))
    case.tile(tile)
    case.tile(make_tile(case.rng, 6))
    return case


BUILDERS = {
    "workload": lambda: case_single("workload", 11, 16),
    "backpressure": lambda: case_single("backpressure", 21, 16, junk=0.2),
    "reset_mid": case_reset_mid,
    "reset_stalled": case_reset_stalled,
    "ready_toggle": lambda: case_single("ready_toggle", 51, 8),
    "config": case_config,
    "config_in_tile": case_config_in_tile,
    "edges": case_edges,
    "ready_wait": lambda: case_single("ready_wait", 91, 6),
    "stall_every": lambda: case_single("stall_every", 101, 8),
    "hist_order": case_hist_order,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES_DIR, help="folder of the case folders (default: tests/cases)")
    args = parser.parse_args()
    names = args.names or list(BUILDERS)
    for name in names:
        if name not in BUILDERS:
            sys.exit(f"unknown case {name}")

    # build, check and write each case
    for name in names:
        case = BUILDERS[name]()
        case.build()
        case.write(args.out)
        counts = ", ".join(f"in {len(p.in_beats)} hist {len(p.hist_beats)} out {len(p.out_beats)}"
                           for p in case.phases)
        print(f"{name}: {counts}")
        for line in case.statistics():
            print(line)
        print(f"  {output_summary(case)}")


if __name__ == "__main__":
    main()
