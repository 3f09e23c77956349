"""Londrina-NSR reference model"""

from dataclasses import dataclass, field

TILE_WIDTH = 64
ROW_COLS = TILE_WIDTH + 2
HIST_COLS = 144
HIST_COL_FIRST = -8
ROW_PAYLOAD_BEATS = 33
HIST_BEATS_PER_ROW = HIST_COLS // 4

KIND_CONFIG = 0x01
KIND_TILE_START = 0x02
KIND_SAMPLE_ROW = 0x03

DEST_CONV = 0x01
DEST_BLEND = 0x02
DEST_KERNEL = 0x03
GROUP_SIGMOID = 0x80
GROUP_ALL = 0xFF

WEIGHT_WORDS = 82
LAYER2_BASE = 72

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

RECIP = [(1 << 22) // (2 * q + 65) for q in range(32)]


# Scalar arithmetic

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap24(value):
    return sign_extend(value, 24)


def clamp(value, low, high):
    return min(high, max(low, value))


def clamp_motion(component16):
    return clamp(sign_extend(component16, 16), -112, 112)


def motion_of(word):
    return clamp_motion(word & 0xFFFF), clamp_motion(word >> 16)


def channels(color):
    return (color >> 20) & 0x3FF, (color >> 10) & 0x3FF, color & 0x3FF


def pack_color(red, green, blue):
    return (red << 20) | (green << 10) | blue


def requant(acc, shift):
    shift = min(shift, 23)
    if shift == 0:
        value = acc
    else:
        value = (acc + (1 << (shift - 1))) >> shift
    return clamp(value, -128, 127)


def sigmoid(segments, a):
    index = 0
    for i in range(1, 8):
        if a >= segments[i].start:
            index = i
    segment = segments[index]
    d = a - segment.start
    y = segment.base + (d >> segment.m) + (d >> segment.n)
    return clamp(y, 0, 255)


def normalize(taps, samples):
    """Filter one color channel of the nine samples with the nine taps."""
    total = sum(taps)
    if total == 0:
        return samples[4]
    weighted = sum(k * c for k, c in zip(taps, samples))
    e = total.bit_length() - 1
    q = ((total << 5) >> e) & 31
    return min(1023, (weighted * RECIP[q] + (1 << (e + 15))) >> (e + 16))


def blend(b, history, filtered):
    return (b * history + (256 - b) * filtered + 128) >> 8


# Configuration

@dataclass
class Segment:
    start: int
    base: int
    m: int
    n: int

    def register(self):
        return (self.start & 0xFF) | (self.base << 8) | (self.m << 16) | (self.n << 20)

    @classmethod
    def from_register(cls, data):
        return cls(sign_extend(data, 8), (data >> 8) & 0xFF, (data >> 16) & 7, (data >> 20) & 7)


@dataclass
class Config:
    """Decoded configuration: w1[co][ky][kx][ci], w2[co][ci], biases, shifts, sigmoids."""
    w1: list
    w2: list
    bias1: list
    bias2: list
    s1: int
    s2: int
    blend: list
    kernel: list


def weight_words(config):
    words = [0] * WEIGHT_WORDS
    for p in range(4):
        for t in range(72):
            ky, kx, ci = (t >> 3) // 3, (t >> 3) % 3, t & 7
            for odd in range(2):
                byte = 2 * (t & 3) + odd
                words[18 * p + (t >> 2)] |= (config.w1[2 * p + odd][ky][kx][ci] & 0xFF) << (8 * byte)
    for q in range(5):
        for t in range(8):
            for odd in range(2):
                byte = 2 * (t & 3) + odd
                words[LAYER2_BASE + 2 * q + (t >> 2)] |= (config.w2[2 * q + odd][t] & 0xFF) << (8 * byte)
    return words


def conv_writes(config):
    writes = list(enumerate(weight_words(config)))
    writes += [(0x100 + co, config.bias1[co] & MASK24) for co in range(8)]
    writes += [(0x110 + co, config.bias2[co] & MASK24) for co in range(10)]
    writes += [(0x120, config.s1), (0x121, config.s2)]
    return writes


def sigmoid_writes(segments):
    return [(i, segment.register()) for i, segment in enumerate(segments)]


class Registers:
    """Configuration registers and weight memory as the ingress writes them."""

    def __init__(self):
        self.weights = [None] * WEIGHT_WORDS
        self.bias1 = [None] * 8
        self.bias2 = [None] * 10
        self.s1 = None
        self.s2 = None
        self.blend = [None] * 8
        self.kernel = [None] * 8

    def write(self, dest, address, data):
        if dest in (DEST_CONV, GROUP_ALL):
            self._write_conv(address, data)
        if dest in (DEST_BLEND, GROUP_SIGMOID, GROUP_ALL):
            self._write_sigmoid(self.blend, address, data)
        if dest in (DEST_KERNEL, GROUP_SIGMOID, GROUP_ALL):
            self._write_sigmoid(self.kernel, address, data)

    def _write_conv(self, address, data):
        if address < WEIGHT_WORDS:
            self.weights[address] = data & MASK64
        elif 0x100 <= address <= 0x107:
            self.bias1[address - 0x100] = sign_extend(data, 24)
        elif 0x110 <= address <= 0x119:
            self.bias2[address - 0x110] = sign_extend(data, 24)
        elif address == 0x120:
            self.s1 = data & 0x1F
        elif address == 0x121:
            self.s2 = data & 0x1F

    @staticmethod
    def _write_sigmoid(segments, address, data):
        if address < 8:
            segments[address] = Segment.from_register(data)

    def decode(self):
        """Return the Config in force, or raise if any register was never written."""
        values = self.weights + self.bias1 + self.bias2 + [self.s1, self.s2] + self.blend + self.kernel
        if any(value is None for value in values):
            raise ValueError("tile started with configuration registers never written")
        w1 = [[[[0] * 8 for _ in range(3)] for _ in range(3)] for _ in range(8)]
        w2 = [[0] * 8 for _ in range(10)]
        for p in range(4):
            for t in range(72):
                ky, kx, ci = (t >> 3) // 3, (t >> 3) % 3, t & 7
                word = self.weights[18 * p + (t >> 2)]
                for odd in range(2):
                    byte = 2 * (t & 3) + odd
                    w1[2 * p + odd][ky][kx][ci] = sign_extend(word >> (8 * byte), 8)
        for q in range(5):
            for t in range(8):
                word = self.weights[LAYER2_BASE + 2 * q + (t >> 2)]
                for odd in range(2):
                    byte = 2 * (t & 3) + odd
                    w2[2 * q + odd][t] = sign_extend(word >> (8 * byte), 8)
        return Config(w1, w2, list(self.bias1), list(self.bias2), self.s1, self.s2,
                      list(self.blend), list(self.kernel))


# Tile function

@dataclass
class Tile:
    """One tile: rows[r][x + 1] = (color, motion) words, history[v][u + 8] = color word."""
    height: int
    rows: list
    history: list


@dataclass
class TileTrace:
    """Intermediate values of one tile, for statistics and unit tests."""
    acc1: list = field(default_factory=list)
    a1: list = field(default_factory=list)
    acc2: list = field(default_factory=list)
    a2: list = field(default_factory=list)
    blend: list = field(default_factory=list)
    taps: list = field(default_factory=list)


def warp(history, height, u, v, mx, my):
    px = clamp(16 * u + mx, -128, 2159)
    py = clamp(16 * v + my, 0, 32 * height - 17)
    x0, fx = px >> 4, px & 15
    y0, fy = py >> 4, py & 15
    column = x0 - HIST_COL_FIRST
    p00 = channels(history[y0][column])
    p10 = channels(history[y0][column + 1])
    p01 = channels(history[y0 + 1][column])
    p11 = channels(history[y0 + 1][column + 1])
    result = []
    for c in range(3):
        top = p00[c] * (16 - fx) + p10[c] * fx
        bottom = p01[c] * (16 - fx) + p11[c] * fx
        result.append((top * (16 - fy) + bottom * fy + 128) >> 8)
    return tuple(result)


def features(tile, r, x):
    color, motion = tile.rows[r][x + 1]
    mx, my = motion_of(motion)
    h = warp(tile.history, tile.height, 2 * x, 2 * r, mx, my)
    c = channels(color)
    return [c[0] >> 3, c[1] >> 3, c[2] >> 3, h[0] >> 3, h[1] >> 3, h[2] >> 3, mx, my]


def run_tile(config, tile, trace=None):
    """Return the 64 * height output beats of one tile in raster order."""
    height = tile.height
    feature_rows = [[features(tile, r, x) for x in range(-1, TILE_WIDTH + 1)] for r in range(height)]

    def rowc(r):
        return clamp(r, 0, height - 1)

    w1_flat = [[config.w1[co][ky][kx][ci] for ky in range(3) for kx in range(3) for ci in range(8)]
               for co in range(8)]
    beats = []
    for r in range(height):
        for x in range(TILE_WIDTH):

            # gather the 3x3 window of features
            window = []
            for ky in range(3):
                row = feature_rows[rowc(r + ky - 1)]
                for kx in range(3):
                    window.extend(row[x + kx])

            # run both layers
            acc1 = [wrap24(config.bias1[co] + sum(map(int.__mul__, w1_flat[co], window))) for co in range(8)]
            a1 = [max(0, requant(acc, config.s1)) for acc in acc1]
            acc2 = [wrap24(config.bias2[co] + sum(map(int.__mul__, config.w2[co], a1))) for co in range(10)]
            a2 = [requant(acc, config.s2) for acc in acc2]

            # map layer two to blend weight and kernel taps
            b = sigmoid(config.blend, a2[0])
            taps = [sigmoid(config.kernel, a) for a in a2[1:]]

            # filter the current samples
            samples = []
            for ky in range(3):
                for kx in range(3):
                    samples.append(channels(tile.rows[rowc(r + ky - 1)][x + kx][0]))
            filtered = [normalize(taps, [s[c] for s in samples]) for c in range(3)]

            # blend with history at the four output pixels
            mx, my = motion_of(tile.rows[r][x + 1][1])
            beat = 0
            for position, (i, j) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
                g = warp(tile.history, height, 2 * x + i, 2 * r + j, mx, my)
                out = [blend(b, g[c], filtered[c]) for c in range(3)]
                beat |= pack_color(*out) << (32 * position)
            beats.append(beat)

            if trace is not None:
                trace.acc1.append(acc1)
                trace.a1.append(a1)
                trace.acc2.append(acc2)
                trace.a2.append(a2)
                trace.blend.append(b)
                trace.taps.append(taps)
    return beats


# Beat packing

def header(kind, dest=0, length=0, height=0):
    return (kind << 120) | (dest << 112) | (length << 96) | height


def config_packet(dest, writes):
    beats = [header(KIND_CONFIG, dest, len(writes))]
    beats += [((address & 0xFFFF) << 112) | (data & MASK64) for address, data in writes]
    return beats


def tile_start_packet(height):
    return [header(KIND_TILE_START, 0, 0, height)]


def sample_row_packet(row, length=ROW_PAYLOAD_BEATS):
    """A sample row packet; a length below 33 carries only the first columns."""
    beats = [header(KIND_SAMPLE_ROW, 0, length)]
    for k in range(length):
        color0, motion0 = row[2 * k]
        color1, motion1 = row[2 * k + 1]
        beats.append(color0 | (motion0 << 32) | (color1 << 64) | (motion1 << 96))
    return beats


def tile_packets(tile):
    beats = tile_start_packet(tile.height)
    for row in tile.rows:
        beats += sample_row_packet(row)
    return beats


def history_beats(tile):
    beats = []
    for row in tile.history:
        for k in range(HIST_BEATS_PER_ROW):
            beat = 0
            for lane in range(4):
                beat |= (row[4 * k + lane] & MASK32) << (32 * lane)
            beats.append(beat)
    return beats


# Stream model

def unpack_row(payload):
    row = []
    for beat in payload:
        row.append((beat & MASK32, (beat >> 32) & MASK32))
        row.append(((beat >> 64) & MASK32, (beat >> 96) & MASK32))
    return row


def unpack_history(beats, height):
    history = []
    for v in range(2 * height):
        row = []
        for beat in beats[v * HIST_BEATS_PER_ROW:(v + 1) * HIST_BEATS_PER_ROW]:
            row += [(beat >> (32 * lane)) & MASK32 for lane in range(4)]
        history.append(row)
    return history


class Block:
    """The block seen at its ports: ingress and history beats in, output beats out.

    Registers survive reset(), as in the block; the packet parser does not.
    """

    def __init__(self):
        self.registers = Registers()
        self.reset()

    def reset(self):
        self.open_tile = None
        self.history_used = 0
        self.tiles = []

    def run(self, in_beats, hist_beats):
        """Consume both streams and return the output beats in order."""
        outputs = []
        position = 0
        while position < len(in_beats):
            beat = in_beats[position]
            kind = beat >> 120
            dest = (beat >> 112) & 0xFF
            length = (beat >> 96) & 0xFFFF
            payload = in_beats[position + 1:position + 1 + length]
            if len(payload) < length:
                raise ValueError(f"packet at beat {position} runs past the end of the stream")
            position += 1 + length

            if kind == KIND_CONFIG:
                if self.open_tile is None:
                    for word in payload:
                        self.registers.write(dest, word >> 112, word & MASK64)
            elif kind == KIND_TILE_START:
                if self.open_tile is not None:
                    raise ValueError(f"tile start at beat {position - 1} inside an open tile")
                height = beat & 0x7FF
                history = hist_beats[self.history_used:self.history_used + 2 * height * HIST_BEATS_PER_ROW]
                if len(history) < 2 * height * HIST_BEATS_PER_ROW:
                    raise ValueError("history stream is short for the tile")
                self.history_used += len(history)
                self.open_tile = Tile(height, [], unpack_history(history, height))
                self.open_config = self.registers.decode()
            elif kind == KIND_SAMPLE_ROW:
                # Beats beyond the 33rd carry no pixels, the columns that a
                # shorter row does not carry are color 0 and motion 0, and a
                # row of length 0 is not counted.
                if self.open_tile is not None and length != 0:
                    beats = list(payload[:ROW_PAYLOAD_BEATS])
                    beats += [0] * (ROW_PAYLOAD_BEATS - len(beats))
                    self.open_tile.rows.append(unpack_row(beats))
                    if len(self.open_tile.rows) == self.open_tile.height:
                        outputs += run_tile(self.open_config, self.open_tile)
                        self.tiles.append((self.open_config, self.open_tile))
                        self.open_tile = None
        return outputs
