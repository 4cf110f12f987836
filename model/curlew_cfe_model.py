#!/usr/bin/env python3
# ============================================================================
# curlew_cfe_model.py   Bit-exact reference model of the slice
# ============================================================================

import argparse
import collections
import math
import sys

LANES = 1
LINES = 16
DEPTH = 256
GATE_SAMPLES = 4
GATES = DEPTH // GATE_SAMPLES
GROUPS = LINES // LANES
BEATS_PER_PULSE = GROUPS * DEPTH

FIRST = 0x01
LAST = 0x02
LOW_POWER = 0x04
HIGH_POWER = 0x08
BAD_FREQUENCY = 0x10
ZERO_LAG = 0x20

ATAN_TABLE = (65536, 38688, 20442, 10377, 5208, 2607, 1304, 652,
              326, 163, 81, 41, 20, 10, 5, 3)

Configuration = collections.namedtuple(
    "Configuration", "ensemble f_demod power_floor power_ceiling")
Beat = collections.namedtuple("Beat", "first last reject data")
Segment = collections.namedtuple("Segment", "configuration beats")
SegmentResult = collections.namedtuple("SegmentResult", "pixels complete")
StreamResult = collections.namedtuple(
    "StreamResult", "segments complete_tiles framing_errors")


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def fits_unsigned(value, bits):
    return 0 <= value < (1 << bits)


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate_signed(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def saturate_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def require(condition, message):
    if not condition:
        raise ArithmeticError(message)


# ----------------------------------------------------------------------------
# Samples and beats
# ----------------------------------------------------------------------------

def pack_sample(i, q):
    require(fits_signed(i, 16) and fits_signed(q, 16), "sample out of range")
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_sample(word):
    return wrap_signed(word >> 16, 16), wrap_signed(word, 16)


def pack_lanes(samples):
    data = 0
    for lane, (i, q) in enumerate(samples):
        data |= pack_sample(i, q) << (32 * lane)
    return data


def unpack_lanes(data):
    return [unpack_sample((data >> (32 * lane)) & 0xFFFFFFFF)
            for lane in range(LANES)]


def beat_word(beat):
    flags = (beat.reject << 2) | (beat.last << 1) | beat.first
    return (flags << (32 * LANES)) | beat.data


def word_beat(word):
    flags = word >> (32 * LANES)
    data = word & ((1 << (32 * LANES)) - 1)
    return Beat(flags & 1, (flags >> 1) & 1, (flags >> 2) & 1, data)


# ----------------------------------------------------------------------------
# Lag products
# ----------------------------------------------------------------------------

def round_lag(raw):
    return saturate_signed((raw + 128) >> 8, 24)


def round_power(raw):
    return saturate_unsigned((raw + 128) >> 8, 24)


def lag_product(sample, reference):
    i, q = sample
    i_ref, q_ref = reference
    real = i * i_ref + q * q_ref
    imaginary = q * i_ref - i * q_ref
    return round_lag(real), round_lag(imaginary)


def power_product(sample):
    i, q = sample
    return round_power(i * i + q * q)


def sample_products(sample, previous_pulse, previous_depth):
    # A missing reference (None) stands for a product forced to zero.
    if previous_pulse is None:
        slow = (0, 0)
    else:
        slow = lag_product(sample, previous_pulse)
    if previous_depth is None:
        fast = (0, 0)
    else:
        fast = lag_product(sample, previous_depth)
    return slow[0], slow[1], fast[0], fast[1], power_product(sample)


# ----------------------------------------------------------------------------
# Phase
# ----------------------------------------------------------------------------

def normalize(a, b):
    shift = 0
    while (shift < 31 and fits_signed(a << (shift + 1), 32)
           and fits_signed(b << (shift + 1), 32)):
        shift += 1
    return (a << shift) >> 10, (b << shift) >> 10


def phase(a, b):
    require(fits_signed(a, 32) and fits_signed(b, 32), "lag sum out of range")
    if a == 0 and b == 0:
        return 0

    a_norm, b_norm = normalize(a, b)

    # pre-rotation
    if a_norm >= 0:
        x, y, z = a_norm, b_norm, 0
    elif b_norm >= 0:
        x, y, z = b_norm, -a_norm, 1 << 17
    else:
        x, y, z = -b_norm, a_norm, -(1 << 17)

    # vectoring
    for i, angle in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        require(fits_signed(x, 24) and fits_signed(y, 24)
                and fits_signed(z, 20), "CORDIC register overflow")

    return wrap_signed((z + 4) >> 3, 16)


# ----------------------------------------------------------------------------
# Estimator
# ----------------------------------------------------------------------------

def velocity(slow_phase, center_frequency):
    quotient = (abs(slow_phase) << 15) // center_frequency
    magnitude = min(32767, (quotient + 1) >> 1)
    return -magnitude if slow_phase < 0 else magnitude


def estimate(sums, configuration):
    slow_re, slow_im, fast_re, fast_im, power_sum = sums
    require(fits_unsigned(power_sum, 32), "power sum out of range")

    power_out = (power_sum + 128) >> 8
    center_frequency = configuration.f_demod + phase(fast_re, fast_im)

    flags = 0
    if power_out < configuration.power_floor:
        flags |= LOW_POWER
    if power_out > configuration.power_ceiling:
        flags |= HIGH_POWER
    if center_frequency <= 0:
        flags |= BAD_FREQUENCY
    if slow_re == 0 and slow_im == 0:
        flags |= ZERO_LAG

    if flags:
        speed = 0
    else:
        speed = velocity(phase(slow_re, slow_im), center_frequency)
    return speed, power_out, flags


def pixel_word(speed, power_out, flags):
    return (flags << 40) | (power_out << 16) | (speed & 0xFFFF)


def pixel_fields(word):
    return wrap_signed(word, 16), (word >> 16) & 0xFFFFFF, word >> 40


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

class Tile:
    # reject selects the pulse-reject revision, which reads iq_reject at
    # each pulse's first beat. The base revision ignores the bit.
    def __init__(self, configuration, reject=False):
        require(8 <= configuration.ensemble <= 64, "ensemble out of range")
        self.configuration = configuration
        self.reject = reject
        self.pulse_rejected = False
        self.previous_rejected = False
        self.beat_count = configuration.ensemble * BEATS_PER_PULSE
        self.position = 0
        self.line_buffer = [[None] * DEPTH for _ in range(LINES)]
        self.pixel_sums = [[None] * GATES for _ in range(LINES)]
        self.gate_sums = [[0] * 5 for _ in range(LANES)]
        self.previous_depth = [None] * LANES

    def final_beat(self):
        return self.position == self.beat_count - 1

    def accept(self, data, reject_bit=0):
        pulse, offset = divmod(self.position, BEATS_PER_PULSE)
        group, depth = divmod(offset, DEPTH)
        if self.reject and offset == 0:
            self.previous_rejected = self.pulse_rejected
            self.pulse_rejected = bool(reject_bit)
        gate = depth // GATE_SAMPLES
        final_pulse = pulse == self.configuration.ensemble - 1
        complete = self.final_beat()
        pixels = []

        for lane, sample in enumerate(unpack_lanes(data)):
            line = LANES * group + lane

            # products, none from a rejected pulse and no slow-time product
            # against one
            previous_pulse = self.line_buffer[line][depth] if pulse else None
            previous_depth = self.previous_depth[lane] if depth else None
            if self.previous_rejected:
                previous_pulse = None
            products = sample_products(sample, previous_pulse, previous_depth)
            if self.pulse_rejected:
                products = (0, 0, 0, 0, 0)
            self.line_buffer[line][depth] = sample
            self.previous_depth[lane] = sample

            # gate sum
            if depth % GATE_SAMPLES == 0:
                self.gate_sums[lane] = list(products)
            else:
                gate_sum = self.gate_sums[lane]
                for k in range(5):
                    gate_sum[k] += products[k]
            if depth % GATE_SAMPLES != GATE_SAMPLES - 1:
                continue

            # pixel sums
            gate_sum = self.gate_sums[lane]
            for k in range(4):
                require(fits_signed(gate_sum[k], 26), "gate sum out of range")
            require(fits_unsigned(gate_sum[4], 26), "gate sum out of range")
            if pulse == 0:
                sums = list(gate_sum)
            else:
                sums = [old + new for old, new
                        in zip(self.pixel_sums[line][gate], gate_sum)]
            for k in range(4):
                require(fits_signed(sums[k], 32), "pixel sum out of range")
            self.pixel_sums[line][gate] = sums

            # final pulse
            if final_pulse:
                speed, power_out, flags = estimate(sums, self.configuration)
                if line == 0 and gate == 0:
                    flags |= FIRST
                if complete and line == LINES - 1 and gate == GATES - 1:
                    flags |= LAST
                pixels.append(pixel_word(speed, power_out, flags))

        self.position += 1
        return pixels


# ----------------------------------------------------------------------------
# Stream and framing
# ----------------------------------------------------------------------------

DISCARDING = "discarding"
AFTER_COMPLETE = "after complete"


def run_stream(segments, reject=False):
    tile = None
    waiting = DISCARDING
    complete_tiles = 0
    framing_errors = 0
    results = []

    for segment in segments:
        pixels = []
        complete = False

        # A beat carrying both flags is taken as an early iq_last, so it is
        # discarded with an error and starts no tile.
        for beat in segment.beats:
            # waiting for a tile
            if tile is None:
                if beat.first and not beat.last:
                    tile = Tile(segment.configuration, reject)
                    pixels += tile.accept(beat.data, beat.reject)
                elif beat.first or waiting == AFTER_COMPLETE:
                    framing_errors += 1
                    waiting = DISCARDING
                continue

            # inside a tile
            if beat.first and not beat.last:
                framing_errors += 1
                tile = Tile(segment.configuration, reject)
                pixels += tile.accept(beat.data, beat.reject)
            elif beat.first or beat.last != tile.final_beat():
                framing_errors += 1
                tile = None
                waiting = DISCARDING
            else:
                pixels += tile.accept(beat.data, beat.reject)
                if beat.last:
                    complete_tiles += 1
                    complete = True
                    tile = None
                    waiting = AFTER_COMPLETE

        results.append(SegmentResult(pixels, complete))

    return StreamResult(results, complete_tiles, framing_errors)


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream
                if line.strip() and not line.startswith("//")]


def read_case(beats_path, segments_path):
    words = read_hex(segments_path)
    require(len(words) % 8 == 0, "segments file is not a multiple of 8 words")
    beats = [word_beat(word) for word in read_hex(beats_path)]
    segments = []
    start = 0
    for index in range(0, len(words), 8):
        ensemble, f_demod, floor, ceiling, beat_count = words[index:index + 5]
        configuration = Configuration(ensemble, f_demod, floor, ceiling)
        segment_beats = beats[start:start + beat_count]
        segments.append(Segment(configuration, segment_beats))
        start += beat_count
    require(start == len(beats), "segments do not cover the beats file")
    return segments


def segment_words(segment, result):
    configuration = segment.configuration
    return [configuration.ensemble, configuration.f_demod,
            configuration.power_floor, configuration.power_ceiling,
            len(segment.beats), len(result.pixels), int(result.complete), 0]


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

CHECK_CONFIGURATION = Configuration(8, 32768, 0, 0xFFFFFF)
TILE_BEATS = 8 * BEATS_PER_PULSE
FINAL_PULSE = 7 * BEATS_PER_PULSE


def framing_beats(length, first=(0,), last=(), data=0x0001000000010000):
    first = set(first)
    last = set(last)
    return [Beat(int(k in first), int(k in last), 0, data)
            for k in range(length)]


def clean_tile():
    return framing_beats(TILE_BEATS, last=(TILE_BEATS - 1,))


# Sums of pixel (0, 1) of a tile of 1000 + 0j, where every product of a gate
# is 3906 and a pulse adds 15,624 to each sum it reaches. iq_reject is set on
# the first beat of each pulse in REJECTED and on every other beat of each
# pulse in LATER.
def reject_sums(rejected, later=(), revision=True):
    data = pack_lanes([(1000, 0)] * LANES)
    tile = Tile(CHECK_CONFIGURATION, revision)
    for position in range(TILE_BEATS):
        pulse, offset = divmod(position, BEATS_PER_PULSE)
        bit = pulse in (later if offset else rejected)
        tile.accept(data, int(bit))
    return tuple(tile.pixel_sums[0][1])


# pixels, FIRST pixels, LAST pixels, complete tiles, framing errors
def framing_outcome(beats):
    result = run_stream([Segment(CHECK_CONFIGURATION, beats)])
    pixels = result.segments[0].pixels
    flags = [word >> 40 for word in pixels]
    return (len(pixels), sum(1 for f in flags if f & FIRST),
            sum(1 for f in flags if f & LAST),
            result.complete_tiles, result.framing_errors)


def check_cases():
    cases = []

    # table
    formula = tuple(int(math.floor(math.atan(2.0 ** -i) * 2 ** 18 / math.pi
                                   + 0.5)) for i in range(16))
    cases.append(("arctangent table", formula, ATAN_TABLE))

    # lag products and rounding
    cases.append(("slow product", lag_product((1000, 2000), (3000, -4000)),
                  (-19531, 39063)))
    cases.append(("power product", power_product((1000, 2000)), 19531))
    cases.append(("round +128", round_lag(128), 1))
    cases.append(("round +127", round_lag(127), 0))
    cases.append(("round -128", round_lag(-128), 0))
    cases.append(("round -129", round_lag(-129), -1))
    cases.append(("lag saturation",
                  lag_product((-32768, -32768), (-32768, -32768)),
                  (8388607, 0)))
    cases.append(("power full scale", power_product((-32768, -32768)),
                  8388608))
    cases.append(("weak alternating", lag_product((32, 2), (32, 0)), (4, 0)))
    cases.append(("weak alternating back", lag_product((32, 0), (32, 2)),
                  (4, 0)))

    # phase
    cases.append(("phase (1, 0)", phase(1, 0), 0))
    cases.append(("phase (0, 1)", phase(0, 1), 16384))
    cases.append(("phase (-1, 0)", phase(-1, 0), -32768))
    cases.append(("phase (0, -1)", phase(0, -1), -16384))
    cases.append(("phase (1, 1)", phase(1, 1), 8192))
    cases.append(("phase (-1, -1)", phase(-1, -1), -24576))
    cases.append(("phase (0, 0)", phase(0, 0), 0))
    cases.append(("phase (256, -32)", phase(256, -32), -1297))

    # velocity
    cases.append(("velocity Nyquist", velocity(32767, 32768), 16384))
    cases.append(("velocity -pi", velocity(-32768, 32768), -16384))
    cases.append(("velocity half up", velocity(1, 32768), 1))
    cases.append(("velocity half down", velocity(-1, 32768), -1))
    cases.append(("velocity below half", velocity(1, 32769), 0))
    cases.append(("velocity saturation", velocity(20000, 1000), 32767))
    cases.append(("velocity saturation negative", velocity(-20000, 1000),
                  -32767))

    # estimator and pixel word
    cases.append(("zero lag pixel",
                  estimate((0, 0, 5, 0, 1000), CHECK_CONFIGURATION),
                  (0, 4, ZERO_LAG)))
    cases.append(("quarter turn pixel",
                  estimate((0, 1, 1, 0, 1000), CHECK_CONFIGURATION),
                  (8192, 4, 0)))
    cases.append(("bad frequency pixel",
                  estimate((0, 1, -1, 0, 1000),
                           Configuration(8, 32767, 0, 0xFFFFFF)),
                  (0, 4, BAD_FREQUENCY)))
    cases.append(("power thresholds",
                  estimate((0, 1, 1, 0, 1000), Configuration(8, 32768, 5, 3)),
                  (0, 4, LOW_POWER | HIGH_POWER)))
    cases.append(("pixel word", f"{pixel_word(-1, 0x123456, 0x24):012x}",
                  "24123456ffff"))

    # constant tile, 1000 + 0j everywhere: products 3906, power_out 488
    constant = pack_lanes([(1000, 0)] * LANES)
    beats = framing_beats(TILE_BEATS, last=(TILE_BEATS - 1,), data=constant)
    result = run_stream([Segment(CHECK_CONFIGURATION, beats)])
    words = result.segments[0].pixels
    cases.append(("constant tile first pixel", pixel_fields(words[0]),
                  (0, 488, FIRST)))
    cases.append(("constant tile last pixel", pixel_fields(words[-1]),
                  (0, 488, LAST)))
    cases.append(("constant tile others",
                  set(pixel_fields(word) for word in words[1:-1]),
                  {(0, 488, 0)}))

    # pixel order, power_out 32 ((L + 1)^2 + g^2) from (256 (L + 1), 256 g)
    beats = []
    for position in range(TILE_BEATS):
        group, depth = divmod(position % BEATS_PER_PULSE, DEPTH)
        samples = [(256 * (LANES * group + lane + 1), 256 * (depth // 4))
                   for lane in range(LANES)]
        beats.append(Beat(int(position == 0), int(position == TILE_BEATS - 1),
                          0, pack_lanes(samples)))
    result = run_stream([Segment(CHECK_CONFIGURATION, beats)])
    expected = []
    for group in range(GROUPS):
        for gate in range(GATES):
            for lane in range(LANES):
                line = LANES * group + lane
                expected.append(32 * ((line + 1) ** 2 + gate ** 2))
    cases.append(("pixel order",
                  [pixel_fields(word)[1] for word in result.segments[0].pixels]
                  == expected, True))

    # pulse reject, 15,624 a pulse
    unit = 4 * 3906
    cases.append(("no pulse rejected", reject_sums(()),
                  (7 * unit, 0, 8 * unit, 0, 8 * unit)))
    cases.append(("first pulse rejected", reject_sums((0,)),
                  (6 * unit, 0, 7 * unit, 0, 7 * unit)))
    cases.append(("middle pulse rejected", reject_sums((3,)),
                  (5 * unit, 0, 7 * unit, 0, 7 * unit)))
    cases.append(("final pulse rejected", reject_sums((7,)),
                  (6 * unit, 0, 7 * unit, 0, 7 * unit)))
    cases.append(("two pulses rejected", reject_sums((4, 5)),
                  (4 * unit, 0, 6 * unit, 0, 6 * unit)))
    cases.append(("every pulse rejected", reject_sums(range(8)),
                  (0, 0, 0, 0, 0)))
    cases.append(("reject after first beat", reject_sums((), range(8)),
                  (7 * unit, 0, 8 * unit, 0, 8 * unit)))
    cases.append(("reject on first beat only", reject_sums((3,), ()),
                  (5 * unit, 0, 7 * unit, 0, 7 * unit)))
    cases.append(("base ignores reject",
                  reject_sums(range(8), range(8), revision=False),
                  (7 * unit, 0, 8 * unit, 0, 8 * unit)))
    rejected = [beat._replace(reject=1) for beat in clean_tile()]
    words = run_stream([Segment(CHECK_CONFIGURATION, rejected)],
                       reject=True).segments[0].pixels
    cases.append(("rejected tile pixels",
                  (pixel_fields(words[0]), pixel_fields(words[-1]),
                   set(pixel_fields(word) for word in words[1:-1])),
                  ((0, 0, FIRST | ZERO_LAG), (0, 0, LAST | ZERO_LAG),
                   {(0, 0, ZERO_LAG)})))

    # framing
    cases.append(("clean tile", framing_outcome(clean_tile()),
                  (1024, 1, 1, 1, 0)))
    cases.append(("no first after reset",
                  framing_outcome(framing_beats(TILE_BEATS, first=(),
                                                last=(TILE_BEATS - 1,))),
                  (0, 0, 0, 0, 0)))
    cases.append(("no first after complete tile",
                  framing_outcome(clean_tile()
                                  + framing_beats(TILE_BEATS, first=(),
                                                  last=(TILE_BEATS - 1,))
                                  + clean_tile()),
                  (2048, 2, 2, 2, 1)))
    cases.append(("first inside final pulse",
                  framing_outcome(framing_beats(FINAL_PULSE + 300)
                                  + clean_tile()),
                  (75 * LANES + 1024, 2, 1, 1, 1)))
    cases.append(("first inside pulse 6",
                  framing_outcome(framing_beats(FINAL_PULSE - 1)
                                  + clean_tile()),
                  (1024, 1, 1, 1, 1)))
    cases.append(("early last",
                  framing_outcome(framing_beats(FINAL_PULSE + 1001,
                                                last=(FINAL_PULSE + 1000,))),
                  (250 * LANES, 1, 0, 0, 1)))
    cases.append(("lost beat",
                  framing_outcome(framing_beats(TILE_BEATS - 1,
                                                last=(TILE_BEATS - 2,))),
                  (1024 - LANES, 1, 0, 0, 1)))
    cases.append(("missing last",
                  framing_outcome(framing_beats(TILE_BEATS)),
                  (1024 - LANES, 1, 0, 0, 1)))
    cases.append(("first and last while waiting",
                  framing_outcome(framing_beats(1, last=(0,)) + clean_tile()),
                  (1024, 1, 1, 1, 1)))
    cases.append(("first and last inside a tile",
                  framing_outcome(framing_beats(FINAL_PULSE + 300)
                                  + framing_beats(100, last=(0,))
                                  + clean_tile()),
                  (75 * LANES + 1024, 2, 1, 1, 1)))

    failures = 0
    for name, result, expected in cases:
        passed = result == expected
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:32s} {result}"
              + ("" if passed else f"  expected {expected}"))
    print(f"{len(cases) - failures} of {len(cases)} checks passed")
    return failures == 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description=f"Curlew-CFE reference model (LANES = {LANES})")
    parser.add_argument("--check", action="store_true",
                        help="run the worked examples and exit")
    parser.add_argument("--beats", help="NAME.beats.hex to run")
    parser.add_argument("--segments", help="NAME.segments.hex to run")
    parser.add_argument("--pixels", help="write the pixels to this file")
    parser.add_argument("--revision", choices=("base", "reject"),
                        default="base",
                        help="base ignores iq_reject, reject reads it")
    arguments = parser.parse_args()

    if arguments.check:
        return 0 if check_cases() else 1

    if not (arguments.beats and arguments.segments):
        parser.error("give --check, or --beats and --segments")

    segments = read_case(arguments.beats, arguments.segments)
    result = run_stream(segments, arguments.revision == "reject")
    pixels = [word for segment in result.segments for word in segment.pixels]
    for index, (segment, outcome) in enumerate(zip(segments, result.segments)):
        print(f"segment {index}: {len(segment.beats)} beats, "
              f"{len(outcome.pixels)} pixels, "
              f"complete {int(outcome.complete)}")
    print(f"complete tiles {result.complete_tiles}, "
          f"framing errors {result.framing_errors}")
    if arguments.pixels:
        with open(arguments.pixels, "w") as stream:
            stream.writelines(f"{word:012x}\n" for word in pixels)
    return 0


if __name__ == "__main__":
    sys.exit(main())
