#!/usr/bin/env python3
# Bit-exact reference model of the RAW encoder.

import argparse
import random
import sys
from dataclasses import dataclass

# slice geometry
ROWS = 16
COLS = 64
HALO_ROWS = ROWS + 2
HALO_COLS = COLS + 2
PIXELS_PER_BEAT = 4
BEATS_PER_SLICE = HALO_ROWS * HALO_COLS // PIXELS_PER_BEAT
LANES = 8
TRANSFERS_PER_SLICE = 192

PLANE_GREEN = 0
PLANE_RG = 1
PLANE_BG = 2

# rate control
MODE_CBR = 0
MODE_CQ = 1
FULLNESS_MAX = (1 << 24) - 1
TABLE_SIZE = 32
ESTIMATORS = 6
HEADER_BITS = 128

# Revision B1's slice number, in bits 39:36 of header word 1. Releases 1.0
# to 1.3 leave those bits at zero.
SLICE_NUMBER_SHIFT = 36
SLICE_NUMBER_TOP = 15

DEFAULT_TABLE = (
    4095, 3444, 2896, 2435, 2048, 1722, 1448, 1217, 1024, 861, 724, 608, 512,
    430, 362, 304, 256, 215, 181, 152, 128, 107, 90, 76, 64, 53, 45, 38, 32, 26,
    22, 19,
)

# ring chain
CHAIN_BITS = 486
STATUS_BITS = 32
CONFIG_BITS = CHAIN_BITS - STATUS_BITS

DCT_MATRIX = (
    (64, 64, 64, 64, 64, 64, 64, 64),
    (89, 75, 50, 18, -18, -50, -75, -89),
    (83, 36, -36, -83, -83, -36, 36, 83),
    (75, -18, -89, -50, 50, 89, 18, -75),
    (64, -64, -64, 64, 64, -64, -64, 64),
    (50, -89, 18, 75, -75, -18, 89, -50),
    (36, -83, 83, -36, -36, 83, -83, 36),
    (18, -50, 75, -89, 89, -75, 50, -18),
)


def _zigzag_order():
    order = []
    for diagonal in range(15):
        cells = [(v, diagonal - v) for v in range(8) if 0 <= diagonal - v < 8]
        # odd diagonals run down the rows, even ones up
        if diagonal % 2 == 0:
            cells.reverse()
        order.extend(cells)
    return tuple(order)


# JPEG zigzag as (v, u) pairs, v the row of the coefficient block
ZIGZAG = _zigzag_order()


def clamp(value, low, high):
    return max(low, min(high, value))


# ---------------------------------------------------------------------------
# Configuration and ring chain

@dataclass(frozen=True)
class Config:
    mode: int = MODE_CBR
    index: int = 12
    drain: int = 16000
    low: int = 65536
    high: int = 262144
    table: tuple = DEFAULT_TABLE

    def __post_init__(self):
        assert self.mode in (MODE_CBR, MODE_CQ)
        assert 0 <= self.index < TABLE_SIZE
        assert 0 <= self.drain < (1 << 16)
        assert 0 <= self.low < (1 << 24) and 0 <= self.high < (1 << 24)
        assert len(self.table) == TABLE_SIZE
        assert all(0 <= value < (1 << 12) for value in self.table)

    def chain(self):
        """Configuration bits 485:32 of the chain, as an integer whose bit 0 is chain bit 32."""
        word = self.mode
        word |= self.index << 1
        word |= self.drain << 6
        word |= self.low << 22
        word |= self.high << 46
        for entry, value in enumerate(self.table):
            word |= value << (70 + 12 * entry)
        return word

    @staticmethod
    def from_chain(word):
        assert 0 <= word < (1 << CONFIG_BITS)
        table = tuple((word >> (70 + 12 * entry)) & 0xFFF for entry in range(TABLE_SIZE))
        return Config(mode=word & 1,
                      index=(word >> 1) & 0x1F,
                      drain=(word >> 6) & 0xFFFF,
                      low=(word >> 22) & 0xFFFFFF,
                      high=(word >> 46) & 0xFFFFFF,
                      table=table)

    def ring_hex(self):
        """One ring.hex line: chain bit 485 first, 114 hex digits."""
        return f"{self.chain():0114x}"


# ---------------------------------------------------------------------------
# Input beats and framing

def slice_to_beats(pixels, upper=None):
    """Pack an 18 x 66 haloed slice into 297 (last, data) beats.

    upper, if given, is a list of 1,188 values for the ignored top four bits.
    """
    flat = [pixels[row][col] for row in range(HALO_ROWS) for col in range(HALO_COLS)]
    beats = []
    for beat in range(BEATS_PER_SLICE):
        data = 0
        for position in range(PIXELS_PER_BEAT):
            pixel_index = PIXELS_PER_BEAT * beat + position
            value = flat[pixel_index]
            assert 0 <= value < 4096
            if upper is not None:
                value |= (upper[pixel_index] & 0xF) << 12
            data |= value << (16 * position)
        beats.append((int(beat == BEATS_PER_SLICE - 1), data))
    return beats


def beats_to_slice(datas):
    """Unpack 297 beat data words into an 18 x 66 haloed slice."""
    assert len(datas) == BEATS_PER_SLICE
    flat = []
    for data in datas:
        for position in range(PIXELS_PER_BEAT):
            flat.append((data >> (16 * position)) & 0xFFF)
    return [flat[row * HALO_COLS:(row + 1) * HALO_COLS] for row in range(HALO_ROWS)]


class Framer:
    """Beat-by-beat framing check with a sticky error."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.datas = []
        self.dropping = False
        self.error = 0

    def beat(self, last, data):
        """Take one beat. Returns a complete slice of pixels, or None."""
        if self.dropping:
            if last:
                self.dropping = False
            return None
        self.datas.append(data)
        count = len(self.datas)
        if last and count == BEATS_PER_SLICE:
            pixels = beats_to_slice(self.datas)
            self.datas = []
            return pixels
        if last:
            self.datas = []
            self.error = 1
        elif count == BEATS_PER_SLICE:
            self.datas = []
            self.dropping = True
            self.error = 1
        return None


# ---------------------------------------------------------------------------
# Green reconstruction and planes

def site_kind(i, j):
    """'R', 'B' or 'G' for interior coordinates (i, j), -1 based halo."""
    if i % 2 == 0 and j % 2 == 0:
        return "R"
    if i % 2 == 1 and j % 2 == 1:
        return "B"
    return "G"


def reconstruct_green(pixels):
    """Green at every interior site, 16 x 64, values 0..4095."""

    def x(i, j):
        return pixels[i + 1][j + 1]

    green = [[0] * COLS for _ in range(ROWS)]
    for i in range(ROWS):
        for j in range(COLS):
            if site_kind(i, j) == "G":
                green[i][j] = x(i, j)
                continue
            west = x(i, j - 1)
            east = x(i, j + 1)
            north = x(i - 1, j)
            south = x(i + 1, j)
            gradient_h = abs(west - east)
            gradient_v = abs(north - south)
            if gradient_h < gradient_v:
                green[i][j] = (west + east + 1) >> 1
            elif gradient_v < gradient_h:
                green[i][j] = (north + south + 1) >> 1
            else:
                green[i][j] = (west + east + north + south + 2) >> 2
    return green


@dataclass
class Planes:
    green: list   # 16 x 64
    rg: list      # 8 x 32
    bg: list      # 8 x 32


def make_planes(pixels):
    green = reconstruct_green(pixels)
    green_plane = [[green[i][j] - 2048 for j in range(COLS)] for i in range(ROWS)]
    rg = [[pixels[2 * a + 1][2 * b + 1] - green[2 * a][2 * b] for b in range(COLS // 2)]
          for a in range(ROWS // 2)]
    bg = [[pixels[2 * a + 2][2 * b + 2] - green[2 * a + 1][2 * b + 1] for b in range(COLS // 2)]
          for a in range(ROWS // 2)]
    return Planes(green_plane, rg, bg)


@dataclass(frozen=True)
class Transfer:
    lane: int
    plane: int
    samples: tuple


def row_transfers(planes):
    """The 192 row-bus transfers of a slice, in bus order."""
    transfers = []
    for i in range(ROWS):
        for lane in range(LANES):
            samples = tuple(planes.green[i][8 * lane:8 * lane + 8])
            transfers.append(Transfer(lane, PLANE_GREEN, samples))
        if i % 2 == 0:
            row = planes.rg[i // 2]
            for m in range(4):
                transfers.append(Transfer(m, PLANE_RG, tuple(row[8 * m:8 * m + 8])))
        else:
            row = planes.bg[(i - 1) // 2]
            for m in range(4):
                transfers.append(Transfer(m + 4, PLANE_BG, tuple(row[8 * m:8 * m + 8])))
    assert len(transfers) == TRANSFERS_PER_SLICE
    return transfers


def lane_blocks(transfers, lane):
    """A lane's three blocks in coding order, as (plane, 8 x 8 samples)."""
    green_rows = [t.samples for t in transfers if t.lane == lane and t.plane == PLANE_GREEN]
    chroma = [t for t in transfers if t.lane == lane and t.plane != PLANE_GREEN]
    assert len(green_rows) == 16 and len(chroma) == 8
    return [
        (PLANE_GREEN, [list(row) for row in green_rows[0:8]]),
        (PLANE_GREEN, [list(row) for row in green_rows[8:16]]),
        (chroma[0].plane, [list(t.samples) for t in chroma]),
    ]


# ---------------------------------------------------------------------------
# Transform and quantizer

def dct_rows(block):
    """Row pass: h[y][u] = (sum_x A[u][x] s[y][x] + 32) >> 6."""
    return [[(sum(DCT_MATRIX[u][x] * row[x] for x in range(8)) + 32) >> 6 for u in range(8)]
            for row in block]


def dct_columns(rows):
    """Column pass: c[v][u] = (sum_y A[v][y] h[y][u] + 256) >> 9."""
    return [[(sum(DCT_MATRIX[v][y] * rows[y][u] for y in range(8)) + 256) >> 9 for u in range(8)]
            for v in range(8)]


def dct2(block):
    return dct_columns(dct_rows(block))


def weight(plane, v, u):
    d = u + v
    if plane == PLANE_GREEN:
        return 32 - 2 * d
    if plane == PLANE_RG:
        return 24 - ((3 * d) >> 1)
    if plane == PLANE_BG:
        return 20 - d
    raise ValueError(f"plane code {plane}")


Q_MAX = 4095
M_MAX = 2 * Q_MAX


def quantize_value(c, w, scale_value):
    f = (w * scale_value) >> 3
    a = min((abs(c) * f + 8192) >> 14, Q_MAX)
    return a if c >= 0 else -a


def zigzag_quantized(coefficients, plane, scale_value):
    """Quantized values of a block in zigzag order."""
    return [quantize_value(coefficients[v][u], weight(plane, v, u), scale_value) for v, u in ZIGZAG]


def mapped(q):
    return 2 * q if q >= 0 else -2 * q - 1


# ---------------------------------------------------------------------------
# Coder and packer

RICE_FIRST = 7
RICE_SECOND = 2
RICE_MAX = 7
EXPGOLOMB_ZEROS_MAX = 4
ESCAPE_PREFIX = 0b11100000
ESCAPE_LENGTH = 21


def code_value(m, k):
    """(code, length, t) for mapped value m with Rice parameter k."""
    assert 0 <= m <= M_MAX and 0 <= k <= RICE_MAX
    t = m >> k
    if t < 3:
        code = (((1 << t) - 1) << (k + 1)) | (m & ((1 << k) - 1))
        return code, t + 1 + k, t
    e = m - 3 * (1 << k)
    value = e + (1 << k)
    z = value.bit_length() - k - 1
    if z <= EXPGOLOMB_ZEROS_MAX:
        length = 4 + k + 2 * z
        code = (0b111 << (length - 3)) | value
        return code, length, t
    return (ESCAPE_PREFIX << 13) | m, ESCAPE_LENGTH, t


def next_rice(k, t):
    if t == 0 and k > 0:
        return k - 1
    if t >= 2 and k < RICE_MAX:
        return k + 1
    return k


def code_block(zigzag_values):
    """Codes of one block as (code, length) pairs, first coefficient first."""
    codes = []
    k = RICE_FIRST
    for position, q in enumerate(zigzag_values):
        if position == 1:
            k = RICE_SECOND
        code, length, t = code_value(mapped(q), k)
        codes.append((code, length))
        if position >= 1:
            k = next_rice(k, t)
    return codes


def block_bits(zigzag_values):
    return sum(length for _, length in code_block(zigzag_values))


def pack(codes):
    """Pack codes first bit into bit 63, pad the last word with zeros.

    Returns (words, bit count before padding).
    """
    stream = 0
    total = 0
    for code, length in codes:
        stream = (stream << length) | code
        total += length
    words_count = (total + 63) // 64
    stream <<= words_count * 64 - total
    words = [(stream >> (64 * (words_count - 1 - n))) & ((1 << 64) - 1) for n in range(words_count)]
    return words, total


def decode_block(bits, position):
    """Decode 64 mapped values from a bit string of '0' and '1'. Returns (values, position)."""

    def take(count):
        nonlocal position
        chunk = bits[position:position + count]
        if len(chunk) != count:
            raise ValueError("stream ends inside a code")
        position += count
        return int(chunk, 2) if count else 0

    values = []
    k = RICE_FIRST
    for index in range(64):
        if index == 1:
            k = RICE_SECOND
        ones = 0
        while ones < 3 and take(1) == 1:
            ones += 1
        if ones < 3:
            m = (ones << k) | take(k)
        else:
            zeros = 0
            while zeros < 5 and bits[position] == "0":
                position += 1
                zeros += 1
            if zeros == 5:
                m = take(13)
            else:
                value = take(k + zeros + 1)
                m = value - (1 << k) + 3 * (1 << k)
        values.append(m)
        if index >= 1:
            k = next_rice(k, m >> k)
    return values, position


# ---------------------------------------------------------------------------
# Lane

def estimator_offsets(estimators):
    assert estimators % 2 == 0 and 2 <= estimators <= 6
    half = estimators // 2
    return tuple(list(range(-half, 0)) + list(range(1, half + 1)))


@dataclass
class LaneScale:
    tag: int
    estimate: int
    value: int
    candidates: tuple


@dataclass
class LaneResult:
    lane: int
    blocks: list            # (plane, samples) in coding order
    coefficients: list      # c[v][u] per block
    codes: list             # (code, length) for the whole slice
    words: list
    bits: int
    estimates: tuple


def code_lane(lane, transfers, scale):
    blocks = lane_blocks(transfers, lane)
    coefficients = [dct2(samples) for _, samples in blocks]
    codes = []
    for (plane, _), coefficient in zip(blocks, coefficients):
        codes.extend(code_block(zigzag_quantized(coefficient, plane, scale.value)))
    words, bits = pack(codes)
    if scale.estimate:
        estimates = tuple(
            sum(block_bits(zigzag_quantized(coefficient, plane, candidate))
                for (plane, _), coefficient in zip(blocks, coefficients))
            for candidate in scale.candidates)
    else:
        estimates = tuple(0 for _ in scale.candidates)
    return LaneResult(lane, blocks, coefficients, codes, words, bits, estimates)


# ---------------------------------------------------------------------------
# Rate controller

def slice_size(lane_bits):
    return 64 * sum((bits + 63) // 64 for bits in lane_bits) + HEADER_BITS


def budget(fullness, config):
    drain = config.drain
    if fullness > config.high:
        return drain - (drain >> 3)
    if fullness < config.low:
        return drain + (drain >> 3)
    return drain


@dataclass
class Decision:
    """What the controller decides for one slice, and what it did with the slice before."""
    index: int
    value: int
    candidate_indices: tuple
    candidate_values: tuple
    mode: int
    size: int = None                 # S of the previous slice
    estimate_sizes: tuple = None     # S_j of the previous slice
    net: int = None
    fullness: int = 0
    budget: int = None


class RateController:
    def __init__(self, config, estimators=ESTIMATORS):
        self.offsets = estimator_offsets(estimators)
        self.reset(config)

    def candidates_of(self, index):
        return tuple(clamp(index + offset, 0, TABLE_SIZE - 1) for offset in self.offsets)

    def _decision(self, index, **fields):
        table = self.working.table
        candidate_indices = self.candidates_of(index)
        return Decision(index=index, value=table[index],
                        candidate_indices=candidate_indices,
                        candidate_values=tuple(table[c] for c in candidate_indices),
                        mode=self.working.mode, **fields)

    def reset(self, config):
        """Core reset followed by the reload: the first decision."""
        self.working = config
        self.shadow = None
        self.fullness = 0
        self.current = self._decision(config.index, fullness=0)
        return self.current

    def arrive(self, config):
        """A configuration taken from the ring, applied at the next decision."""
        self.shadow = config

    def decide(self, lane_bits, lane_estimates):
        """Decision for the next slice from the counts of the slice just coded."""
        previous = self.current
        if self.shadow is not None:
            self.working = self.shadow
            self.shadow = None
        config = self.working

        size = slice_size(lane_bits)
        estimate_sizes = tuple(slice_size([lane_estimates[lane][j] for lane in range(LANES)])
                               for j in range(len(self.offsets)))
        net = size - config.drain
        assert -(1 << 24) <= net < (1 << 24)
        self.fullness = clamp(self.fullness + net, 0, FULLNESS_MAX)
        limit = budget(self.fullness, config)

        if config.mode == MODE_CQ or previous.mode == MODE_CQ:
            index = config.index
        else:
            options = [(previous.index, size)]
            options += list(zip(previous.candidate_indices, estimate_sizes))
            fitting = [candidate for candidate, bits in options if bits <= limit]
            if fitting:
                index = min(fitting)
            else:
                index = clamp(previous.index + max(self.offsets) + 1, 0, TABLE_SIZE - 1)

        self.current = self._decision(index, size=size, estimate_sizes=estimate_sizes, net=net,
                                      fullness=self.fullness, budget=limit)
        return self.current


# ---------------------------------------------------------------------------
# Top

def slice_number(count):
    """Revision B1's number for the slice with count slices before it since the core reset.

    0 marks the first slice after a core reset. The rest count 1 to 15 and
    go on from 1, never through 0.
    """
    assert count >= 0
    if count == 0:
        return 0
    return (count - 1) % SLICE_NUMBER_TOP + 1


def header_words(lane_words, index, fullness, value, number=0):
    word0 = 0
    for lane, count in enumerate(lane_words):
        assert 1 <= count <= 63
        word0 |= count << (6 * lane)
    word0 |= index << 48
    assert 0 <= number <= SLICE_NUMBER_TOP
    word1 = fullness | (value << 24) | (number << SLICE_NUMBER_SHIFT)
    return word0, word1


@dataclass
class SliceResult:
    number: int            # slice number since the last core reset
    tag: int
    pixels: list
    transfers: list
    decision: Decision     # the decision that set this slice's scale
    scale: LaneScale
    lanes: list            # LaneResult per lane
    after: Decision        # the decision made from this slice's counts
    header: tuple
    output: list           # (last, word) pairs, header first
    epoch: int = 0         # core resets before this slice

    @property
    def words(self):
        return len(self.output)


class Encoder:
    """The core from its reload on: codes slices and decides scales.

    With slice_numbers set, header word 1 carries revision B1's slice number.
    """

    def __init__(self, config, estimators=ESTIMATORS, slice_numbers=False):
        self.estimators = estimators
        self.slice_numbers = slice_numbers
        self.control = RateController(config, estimators)
        self.number = 0

    @property
    def fullness(self):
        return self.control.fullness

    @property
    def status_index(self):
        return self.control.current.index

    def arrive(self, config):
        self.control.arrive(config)

    def encode(self, pixels):
        decision = self.control.current
        scale = LaneScale(tag=self.number & 1,
                          estimate=int(decision.mode == MODE_CBR),
                          value=decision.value,
                          candidates=decision.candidate_values)
        transfers = row_transfers(make_planes(pixels))
        lanes = [code_lane(lane, transfers, scale) for lane in range(LANES)]
        after = self.control.decide([lane.bits for lane in lanes],
                                    [lane.estimates for lane in lanes])
        number = slice_number(self.number) if self.slice_numbers else 0
        header = header_words([len(lane.words) for lane in lanes], decision.index,
                              after.fullness, decision.value, number)
        data = [word for lane in lanes for word in lane.words]
        output = [(0, header[0]), (0, header[1])]
        output += [(int(n == len(data) - 1), word) for n, word in enumerate(data)]
        result = SliceResult(self.number, scale.tag, pixels, transfers, decision, scale, lanes,
                             after, header, output)
        self.number += 1
        return result


# ---------------------------------------------------------------------------
# Testbench script semantics

class ScriptError(Exception):
    pass


@dataclass
class Status:
    fullness: int
    index: int
    framing_error: int
    refused: int

    def step(self):
        return f"status {self.fullness:x} {self.index} {self.framing_error} {self.refused}"


class Bench:
    """Runs a case script against the model, step by step.

    The script must keep every outcome deterministic: a configuration reaches
    the core only while no slice is being coded, and a core reset abandons
    only the slices sent after the last wait for all output.
    """

    def __init__(self, beats, images, estimators=ESTIMATORS, slice_numbers=False):
        self.beats = beats
        self.images = images
        self.estimators = estimators
        self.slice_numbers = slice_numbers
        self.position = 0
        self.expected = []
        self.slices = []            # every coded slice, abandoned ones included
        self.abandoned = set()      # indices into slices
        self.ended = 0
        self.waited = 0
        self.waited_slices_mark = 0
        self.ready_percent = 100
        self.unwatched = 0
        self.epoch = 0
        self.chain = Config()
        self.ring = Config()
        self.pending = False
        self.refused = 0
        self.core_in_reset = True
        self.reload_open = False
        self.encoder = None
        self.framer = Framer()
        self.skip_due = False
        self.finished = False

    # helpers

    def _settled(self):
        return self.waited == self.ended

    def _settled_before(self, result):
        # a slice sent with out_ready held low after every earlier slice ended
        return self.waited == self.ended - 1 and self.waited_slices_mark == len(self.slices) - 1

    def _require(self, condition, message):
        if not condition:
            raise ScriptError(message)

    def _ring_update(self):
        if self.pending:
            self.refused = 1
        else:
            self.ring = self.chain
            self.pending = True

    def _core_takes(self):
        self._require(not self.core_in_reset, "core in reset cannot take a configuration")
        if self.pending:
            self.pending = False
            if self.reload_open:
                self._reload()
            else:
                self.encoder.arrive(self.ring)

    def _reload(self):
        self.reload_open = False
        self.encoder = Encoder(self.ring, self.estimators, self.slice_numbers)

    def _abandon(self):
        open_slices = range(self.waited_slices_mark, len(self.slices))
        self._require(len(open_slices) == self.unwatched <= 1,
                      "core reset with slices whose output may have ended")
        self.abandoned.update(open_slices)
        self.unwatched = 0
        self.ended = self.waited
        self.framer.reset()
        self.encoder = None
        self.epoch += 1

    # steps

    def gaps(self, percent):
        self._require(0 <= percent <= 100, "gaps out of range")

    def ready(self, percent):
        self._require(0 <= percent <= 100, "ready out of range")
        self.ready_percent = percent

    def idle(self, cycles):
        self._require(cycles >= 0, "idle out of range")

    def send(self, count):
        self._require(not self.core_in_reset, "send while the core is held in reset")
        self._require(self.position + count <= len(self.beats), "send past the end of beats.hex")
        if self.reload_open:
            # the reload completes before the first slice is coded
            self.pending = True
            self._core_takes()
        for last, data in self.beats[self.position:self.position + count]:
            pixels = self.framer.beat(last, data)
            if pixels is not None:
                result = self.encoder.encode(pixels)
                result.epoch = self.epoch
                self.slices.append(result)
                self.expected.extend(result.output)
                self.ended += 1
                if self.ready_percent == 0 and self._settled_before(result):
                    self.unwatched += 1
        self.position += count

    def wait_slices(self, count):
        self._require(count <= self.ended, f"wait_slices {count} but only {self.ended} can end")
        self.waited = count
        self.waited_slices_mark = len(self.slices) if count == self.ended else None
        self.unwatched = 0

    def config(self, image):
        self._require(self._settled(), "config without a wait for every slice sent")
        self._require(not self.core_in_reset and not self.reload_open, "config during a core reset")
        self.chain = self.images[image]
        self._ring_update()
        self._core_takes()

    def config_nowait(self, image):
        self._require(self.core_in_reset or self._settled(), "config_nowait while slices are open")
        self._require(not self.reload_open, "config_nowait before the reload has settled")
        self.chain = self.images[image]
        self._ring_update()

    def update_again(self):
        self._require(self.pending, "update_again with nothing pending")
        self._ring_update()

    def wait_idle(self):
        self._require(not self.core_in_reset, "wait_idle while the core is held in reset")
        if self.reload_open:
            self.pending = True
        self._core_takes()

    def status_now(self):
        self._require(not self.core_in_reset and not self.pending and not self.reload_open,
                      "status while a request is pending")
        self._require(self._settled(), "status without a wait for every slice sent")
        return Status(self.encoder.fullness, self.encoder.status_index, self.framer.error,
                      self.refused)

    def status(self, fullness, index, framing_error, refused):
        expected = self.status_now()
        found = Status(fullness, index, framing_error, refused)
        self._require(found == expected, f"script has {found.step()}, model gives {expected.step()}")

    def core_reset_hold(self):
        self._require(not self.core_in_reset, "core reset while already held")
        self._require(self.waited_slices_mark is not None,
                      "core reset with slices of unknown state")
        self._require(not (self.pending and not self.reload_open),
                      "core reset while an update is in flight")
        if self.reload_open:
            self.pending = False
        self._abandon()
        self.core_in_reset = True
        self.skip_due = True

    def core_reset_release(self):
        self._require(self.core_in_reset, "release without a reset")
        self.core_in_reset = False
        self.reload_open = True
        self.framer.error = 0

    def core_reset(self, cycles):
        self._require(cycles >= 1, "core reset of no cycles")
        self.core_reset_hold()
        self.core_reset_release()

    def ring_reset(self, cycles):
        self._require(cycles >= 1, "ring reset of no cycles")
        self._require(self.core_in_reset or not self.pending, "ring reset while an update is in flight")
        self._require(not self.reload_open, "ring reset before the reload has settled")
        self.chain = Config()
        self.ring = Config()
        self.pending = False
        self.refused = 0

    def expect_skip(self, word):
        self._require(word == len(self.expected), f"expect_skip {word}, model is at {len(self.expected)}")
        self.skip_due = False

    def end(self):
        self._require(self.position == len(self.beats), "end before every beat was sent")
        self._require(not self.core_in_reset, "end with the core in reset")
        self.finished = True

    # script text

    def run_line(self, line):
        text = line.split("#", 1)[0].split()
        if not text:
            return
        name, arguments = text[0], text[1:]
        if name == "status":
            values = [int(arguments[0], 16)] + [int(a) for a in arguments[1:]]
        else:
            values = [int(a) for a in arguments]
        method = getattr(self, name, None)
        if method is None or name.startswith("_") or name in ("run_line", "status_now"):
            raise ScriptError(f"unknown step {name}")
        method(*values)


def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                if len(text) != digits:
                    raise ScriptError(f"{path}: line of {len(text)} digits, not {digits}")
                values.append(int(text, 16))
    return values


def run_case(folder, estimators=ESTIMATORS, slice_numbers=False):
    """Execute a case folder's script with the model. Returns the bench."""
    beats = [(value >> 64, value & ((1 << 64) - 1)) for value in read_hex(f"{folder}/beats.hex", 17)]
    images = [Config.from_chain(value) for value in read_hex(f"{folder}/ring.hex", 114)]
    bench = Bench(beats, images, estimators, slice_numbers)
    with open(f"{folder}/script.txt") as handle:
        for number, line in enumerate(handle, 1):
            try:
                bench.run_line(line)
            except ScriptError as error:
                raise ScriptError(f"{folder}/script.txt line {number}: {error}") from None
    if not bench.finished:
        raise ScriptError(f"{folder}/script.txt has no end step")
    return bench


# ---------------------------------------------------------------------------
# Self-checks

def _noise_slice(rng, amplitude=4095, base=0):
    return [[clamp(base + rng.randint(0, amplitude), 0, 4095) for _ in range(HALO_COLS)]
            for _ in range(HALO_ROWS)]


def _check(condition, message, failures):
    status = "ok  " if condition else "FAIL"
    print(f"{status} {message}")
    if not condition:
        failures.append(message)


def selftest():
    failures = []
    rng = random.Random(1)

    table = tuple(min(4095, int(4096 * 2 ** (-e / 4))) for e in range(TABLE_SIZE))
    _check(table == DEFAULT_TABLE, "default table matches min(4095, 4096 * 2^(-e/4))", failures)

    defaults = Config()
    image = defaults.chain()
    _check(Config.from_chain(image) == defaults and len(defaults.ring_hex()) == 114
           and image >> (CONFIG_BITS - 2) == 0 and (image >> 70) & 0xFFF == 4095
           and (image >> (70 + 12 * 31)) == 19,
           "default chain image round trip, table entry 31 at bits 485:474", failures)

    custom = Config(mode=MODE_CQ, index=21, drain=0xBEEF, low=0x123456, high=0xABCDEF,
                    table=tuple(range(100, 132)))
    chain = custom.chain() << STATUS_BITS
    _check(chain >> 32 & 1 == 1 and chain >> 33 & 0x1F == 21 and chain >> 38 & 0xFFFF == 0xBEEF
           and chain >> 54 & 0xFFFFFF == 0x123456 and chain >> 78 & 0xFFFFFF == 0xABCDEF
           and chain >> 102 & 0xFFF == 100 and chain >> 474 & 0xFFF == 131 and chain >> 486 == 0,
           "chain map field positions", failures)

    _check(len(set(ZIGZAG)) == 64 and ZIGZAG[:6] == ((0, 0), (0, 1), (1, 0), (2, 0), (1, 1), (0, 2))
           and ZIGZAG[-1] == (7, 7), "zigzag order is the JPEG scan", failures)

    flat = [[100] * 8 for _ in range(8)]
    coefficients = dct2(flat)
    _check(coefficients[0][0] == 800 and all(coefficients[v][u] == 0 for v in range(8) for u in range(8)
                                              if (v, u) != (0, 0)),
           "DCT of a flat block of 100 is DC 800 only", failures)

    extremes = []
    for value in (-4095, 4095, -2048, 2047):
        extremes.append([[value] * 8 for _ in range(8)])
        extremes.append([[value if (x + y) % 2 == 0 else -value for x in range(8)] for y in range(8)])
        extremes.append([[value * DCT_MATRIX[u][x] // abs(DCT_MATRIX[u][x]) for x in range(8)]
                         for u in range(8)])
    for _ in range(200):
        extremes.append([[rng.choice((-4095, 4095)) for _ in range(8)] for _ in range(8)])
    largest = 0
    for block in extremes:
        rows = dct_rows(block)
        largest = max(largest, max(abs(h) for row in rows for h in row),
                      max(abs(c) for row in dct_columns(rows) for c in row))
    _check(largest <= 32760, f"every h and c within 32760 (largest {largest})", failures)

    # clamp, at every weight of every plane
    weights = {weight(plane, v, u) for plane in (PLANE_GREEN, PLANE_RG, PLANE_BG)
               for v in range(8) for u in range(8)}
    quantized = [quantize_value(c, w, 4095) for w in weights for c in (-32760, -4096, 4096, 32760)]
    largest_q = max(abs(q) for q in quantized)
    largest_m = max(mapped(q) for q in quantized)
    _check(largest_q == Q_MAX and largest_m == M_MAX,
           f"|q| clamps at {Q_MAX} and m at {M_MAX} ({largest_q}, {largest_m})", failures)

    white = [[4095] * HALO_COLS for _ in range(HALO_ROWS)]
    white_lane = code_lane(0, row_transfers(make_planes(white)), LaneScale(0, 0, 4095, ()))
    white_dc = zigzag_quantized(white_lane.coefficients[0], PLANE_GREEN, 4095)[0]
    _check(white_lane.coefficients[0][0][0] == 16376 and white_dc == Q_MAX
           and white_lane.codes[0] == ((ESCAPE_PREFIX << 13) | M_MAX, ESCAPE_LENGTH),
           f"white slice DC {white_lane.coefficients[0][0][0]} clamps to {white_dc}, escape code",
           failures)

    lengths_ok = True
    decode_ok = True
    longest = 0
    for k in range(8):
        for m in range(M_MAX + 1):
            code, length, _ = code_value(m, k)
            longest = max(longest, length)
            if length > 21 or code >> length:
                lengths_ok = False
            bits = format(code, f"0{length}b")
            # decode the single code through a block decoder primed at k
            ones = 0
            position = 0
            while ones < 3 and bits[position] == "1":
                ones += 1
                position += 1
            if ones < 3:
                position += 1
                low = int(bits[position:position + k], 2) if k else 0
                decoded = (ones << k) | low
                position += k
            else:
                zeros = 0
                while zeros < 5 and bits[position] == "0":
                    zeros += 1
                    position += 1
                if zeros == 5:
                    decoded = int(bits[position:position + 13], 2)
                    position += 13
                else:
                    value = int(bits[position:position + k + zeros + 1], 2)
                    decoded = value + 2 * (1 << k)
                    position += k + zeros + 1
            if decoded != m or position != length:
                decode_ok = False
    _check(lengths_ok and longest == 21, f"every code at most 21 bits (longest {longest})", failures)
    _check(decode_ok, "every code of every k decodes to its value", failures)

    worst_q = [Q_MAX if n % 2 == 0 else -Q_MAX for n in range(64)]
    worst_bits = block_bits(worst_q)
    _check(worst_bits == 64 * 21, f"alternating |q| = 4095 codes a 1,344-bit block ({worst_bits})", failures)
    worst_words, worst_total = pack(code_block(worst_q) * 3)
    _check(len(worst_words) == 63 and worst_total == 4032,
           f"three such blocks fill 63 words ({len(worst_words)})", failures)

    round_trip = True
    for _ in range(300):
        values = [rng.choice((0, 0, 1, -1, 3, rng.randint(-Q_MAX, Q_MAX), rng.randint(-40, 40)))
                  for _ in range(64)]
        codes = code_block(values) + code_block(list(reversed(values)))
        words, total = pack(codes)
        stream = "".join(format(word, "064b") for word in words)
        try:
            first, position = decode_block(stream, 0)
            second, position = decode_block(stream, position)
        except (ValueError, IndexError):
            round_trip = False
            break
        if (first != [mapped(q) for q in values] or second != [mapped(q) for q in reversed(values)]
                or position != total or stream[total:].strip("0")):
            round_trip = False
    _check(round_trip, "packed blocks decode back, padding is zeros", failures)

    pixels = _noise_slice(rng)
    beats = slice_to_beats(pixels, upper=[rng.randint(0, 15) for _ in range(1188)])
    _check(len(beats) == 297 and beats[-1][0] == 1 and sum(last for last, _ in beats) == 1
           and beats_to_slice([data for _, data in beats]) == pixels,
           "beats round trip, upper four bits ignored", failures)

    framer = Framer()
    good = [framer.beat(last, data) for last, data in beats]
    early = [framer.beat(int(n == 99), data) for n, (_, data) in enumerate(beats[:100])]
    after_early = [framer.beat(last, data) for last, data in beats]
    missing = [framer.beat(0, data) for _, data in beats]
    junk = [framer.beat(int(n == 9), data) for n, (_, data) in enumerate(beats[:10])]
    after_missing = [framer.beat(last, data) for last, data in beats]
    missing_again = [framer.beat(0, data) for _, data in beats]
    swallowed = [framer.beat(last, data) for last, data in beats]
    recovered = [framer.beat(last, data) for last, data in beats]
    _check(good[-1] == pixels and not any(good[:-1]) and not any(early) and after_early[-1] == pixels
           and not any(missing) and not any(junk) and after_missing[-1] == pixels
           and not any(missing_again) and not any(swallowed) and recovered[-1] == pixels
           and framer.error == 1,
           "framing drops early and missing in_last, recovers, error sticks", failures)

    planes = make_planes(pixels)
    sample_ok = (all(-2048 <= s <= 2047 for row in planes.green for s in row)
                 and all(-4095 <= s <= 4095 for row in planes.rg + planes.bg for s in row))
    transfers = row_transfers(planes)
    order_ok = ([t.lane for t in transfers[:12]] == [0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3]
                and [t.lane for t in transfers[12:24]] == [0, 1, 2, 3, 4, 5, 6, 7, 4, 5, 6, 7]
                and [t.plane for t in transfers[8:12]] == [1] * 4
                and [t.plane for t in transfers[20:24]] == [2] * 4
                and all(sum(1 for t in transfers if t.lane == lane) == 24 for lane in range(LANES)))
    _check(sample_ok and order_ok, "plane ranges and the 12-transfer row order", failures)

    green_pixel = [[2048] * HALO_COLS for _ in range(HALO_ROWS)]
    green_pixel[1][2] = 1000
    green_pixel[0][3] = 0
    green = reconstruct_green(green_pixel)
    _check(green[0][2] == (1000 + 2048 + 1) >> 1 and green[0][0] == 2048,
           "green interpolates along the smaller gradient", failures)

    worst_encoder = Encoder(Config(mode=MODE_CQ, index=0))
    result = worst_encoder.encode(_noise_slice(rng))
    _check(all(1 <= len(lane.words) <= 63 for lane in result.lanes)
           and all(any(length == ESCAPE_LENGTH for _, length in lane.codes) for lane in result.lanes)
           and result.header[0] >> 53 == 0 and result.header[1] >> 36 == 0
           and all(e == 0 for lane in result.lanes for e in lane.estimates),
           f"noise slice at index 0 escapes in every lane ({result.words} words), "
           f"CQ estimates are zero", failures)

    encoder = Encoder(Config(index=10))
    first = encoder.encode(_noise_slice(rng, 400, 1800))
    second = encoder.encode(_noise_slice(rng, 400, 1800))
    expected_size = 64 * sum(len(lane.words) for lane in first.lanes) + 128
    _check(first.after.size == expected_size and first.decision.index == 10
           and first.after.fullness == max(0, expected_size - 16000)
           and second.decision.index == first.after.index
           and first.lanes[0].estimates[len(first.lanes[0].estimates) // 2 - 1] == sum(
               block_bits(zigzag_quantized(c, p, DEFAULT_TABLE[9]))
               for (p, _), c in zip(first.lanes[0].blocks, first.lanes[0].coefficients)),
           "rate control size, fullness, estimate at index - 1", failures)

    saturate = RateController(Config(drain=0, mode=MODE_CQ, index=0))
    for _ in range(600):
        saturate.decide([4032] * 8, [[0] * ESTIMATORS] * 8)
    low = RateController(Config(drain=65535))
    low.decide([64] * 8, [[64] * ESTIMATORS] * 8)
    _check(saturate.fullness == FULLNESS_MAX and low.fullness == 0, "fullness saturates at both ends",
           failures)

    expected_candidates = {
        2: ((0, 2), (29, 31)),
        4: ((0, 0, 2, 3), (28, 29, 31, 31)),
        6: ((0, 0, 0, 2, 3, 4), (27, 28, 29, 31, 31, 31)),
    }
    for estimators, (near_low, near_high) in expected_candidates.items():
        low_index = RateController(Config(index=1), estimators).current.candidate_indices
        high_index = RateController(Config(index=30), estimators).current.candidate_indices
        _check(low_index == near_low and high_index == near_high,
               f"E = {estimators} candidate indices {low_index} and {high_index}", failures)

    numbers = [slice_number(count) for count in range(33)]
    _check(numbers == [0] + list(range(1, 16)) * 2 + [1, 2],
           "slice number 0 after a core reset, then 1 to 15 and on from 1", failures)

    # A run of flat slices across the wrap, a ring reset alone and a core
    # reset, with and without revision B1's field
    flat_beats = slice_to_beats([[2048] * HALO_COLS for _ in range(HALO_ROWS)])

    def numbered_run(slice_numbers):
        bench = Bench(flat_beats * 22, [Config()], slice_numbers=slice_numbers)
        bench.config_nowait(0)
        bench.core_reset_release()
        bench.wait_idle()
        for _ in range(17):
            bench.send(BEATS_PER_SLICE)
        bench.wait_slices(17)
        bench.ring_reset(2)
        for _ in range(2):
            bench.send(BEATS_PER_SLICE)
        bench.wait_slices(19)
        bench.core_reset(4)
        bench.expect_skip(len(bench.expected))
        for _ in range(3):
            bench.send(BEATS_PER_SLICE)
        bench.wait_slices(22)
        bench.end()
        return bench

    numbered = numbered_run(True)
    plain = numbered_run(False)
    field = 0xF << SLICE_NUMBER_SHIFT
    found = [result.header[1] >> SLICE_NUMBER_SHIFT for result in numbered.slices]
    _check(found == [0] + list(range(1, 16)) + [1, 2, 3, 0, 1, 2]
           and all((result.header[1] & field) == 0 for result in plain.slices)
           and len(numbered.slices) == len(plain.slices)
           and all(on.output[0] == off.output[0] and on.output[2:] == off.output[2:]
                   and (on.header[1] & ~field) == off.header[1]
                   for on, off in zip(numbered.slices, plain.slices)),
           f"slice numbers across the wrap and both resets ({found}), none with the option off",
           failures)

    print(f"{len(failures)} failures")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="RAW encoder reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(0 if selftest() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
