#!/usr/bin/env python3
# ============================================================================
# generate_cases.py   Test vectors for the slice from the model
# ============================================================================

import argparse
import cmath
import collections
import math
import os
import random
import sys

# The model is imported from beside this script, and no bytecode cache is
# left in the checkout.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from curlew_cfe_model import (  # noqa: E402
    BAD_FREQUENCY, BEATS_PER_PULSE, DEPTH, FIRST, GATE_SAMPLES, GATES, GROUPS,
    HIGH_POWER, LANES, LAST, LINES, LOW_POWER, ZERO_LAG, Beat, Configuration,
    Segment, beat_word, lag_product, pack_lanes, pixel_fields, power_product,
    require, run_stream, segment_words, unpack_sample)

Layer = collections.namedtuple(
    "Layer", "top bottom amplitude doppler profile")

DEFAULT_OUTPUT = os.path.join(
    os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
    "tests", "cases")


# ----------------------------------------------------------------------------
# Sample synthesis
# ----------------------------------------------------------------------------

def quantize(value):
    def component(x):
        return max(-32768, min(32767, math.floor(x + 0.5)))
    return component(value.real), component(value.imag)


def speckle(rng, length):
    # Gaussian smoothing along depth stands for the pulse bandwidth and
    # correlates neighbouring samples about as strongly as a real echo.
    kernel = [math.exp(-0.5 * (k / 3.0) ** 2) for k in range(-8, 9)]
    scale = 1.0 / math.sqrt(2.0 * sum(k * k for k in kernel))
    raw = [complex(rng.gauss(0.0, 1.0), rng.gauss(0.0, 1.0))
           for _ in range(length + len(kernel) - 1)]
    return [scale * sum(k * raw[d + j] for j, k in enumerate(kernel))
            for d in range(length)]


def moving_speckle(rng, ensemble, length, correlation=0.95):
    patterns = [speckle(rng, length)]
    renewal = math.sqrt(1.0 - correlation * correlation)
    for _ in range(ensemble - 1):
        fresh = speckle(rng, length)
        patterns.append([correlation * old + renewal * new
                         for old, new in zip(patterns[-1], fresh)])
    return patterns


def doppler_step(layer, depth):
    if layer.profile == "flat":
        return layer.doppler
    center = 0.5 * (layer.top + layer.bottom)
    half = 0.5 * (layer.bottom - layer.top) + 0.5
    offset = (depth - center) / half
    return layer.doppler * (1.0 - offset * offset)


def flow_line(rng, ensemble, layers, fast_offset, attenuation_db=20.0,
              noise=40.0):
    echoes = []
    for layer in layers:
        patterns = moving_speckle(rng, ensemble, DEPTH)
        start = rng.uniform(-math.pi, math.pi)
        for depth in range(layer.top, layer.bottom + 1):
            loss_db = attenuation_db * depth / DEPTH
            gain = layer.amplitude * 10.0 ** (-loss_db / 20.0)
            echoes.append((depth, gain, patterns, doppler_step(layer, depth),
                           start))

    rows = []
    for pulse in range(ensemble):
        row = [complex(rng.gauss(0.0, noise), rng.gauss(0.0, noise))
               for _ in range(DEPTH)]
        for depth, gain, patterns, step, start in echoes:
            row[depth] += gain * patterns[pulse][depth] * cmath.exp(
                1j * (fast_offset * depth + step * pulse + start))
        rows.append([quantize(value) for value in row])
    return rows


def constant_line(ensemble, sample):
    return [[sample] * DEPTH for _ in range(ensemble)]


def alternating_line(ensemble, even, odd):
    return [[odd if pulse % 2 else even] * DEPTH for pulse in range(ensemble)]


def noise_line(rng, ensemble, sigma):
    return [[quantize(complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma)))
             for _ in range(DEPTH)] for _ in range(ensemble)]


def uniform_line(rng, ensemble, values=None):
    def pick():
        if values:
            return rng.choice(values)
        return rng.randint(-32768, 32767)
    return [[(pick(), pick()) for _ in range(DEPTH)] for _ in range(ensemble)]


def tile_beats(lines, ensemble):
    beats = []
    total = ensemble * BEATS_PER_PULSE
    for pulse in range(ensemble):
        for group in range(GROUPS):
            for depth in range(DEPTH):
                samples = [lines[LANES * group + lane][pulse][depth]
                           for lane in range(LANES)]
                position = len(beats)
                beats.append(Beat(int(position == 0),
                                  int(position == total - 1), 0,
                                  pack_lanes(samples)))
    return beats


# ----------------------------------------------------------------------------
# Workload tiles
# ----------------------------------------------------------------------------

def vessel(rng, amplitude, doppler, center=None):
    if center is None:
        center = rng.randint(50, 200)
    half_width = rng.randint(15, 40)
    return Layer(max(0, center - half_width),
                 min(DEPTH - 1, center + half_width),
                 amplitude, doppler, "parabolic")


def baseline_tile(rng, ensemble):
    lines = []
    for line in range(LINES):
        layers = [vessel(rng, rng.uniform(1500.0, 6000.0),
                         rng.uniform(-1.3, 1.3))]
        if line % 2:
            layers.append(vessel(rng, rng.uniform(1500.0, 6000.0),
                                 rng.uniform(-1.3, 1.3)))
        lines.append(flow_line(rng, ensemble, layers,
                               rng.uniform(-0.12, 0.12)))
    return lines


def near_field_tile(rng, ensemble):
    lines = []
    for line in range(LINES):
        layers = [vessel(rng, rng.uniform(1500.0, 6000.0),
                         rng.uniform(-1.0, 1.0), center=rng.randint(110, 210))]
        if line % 3 != 2:
            bottom = rng.randint(24, 56)
            amplitude = rng.uniform(6000.0, 30000.0)
            layers.append(Layer(0, bottom, amplitude,
                                rng.uniform(-0.04, 0.04), "flat"))
        lines.append(flow_line(rng, ensemble, layers, rng.uniform(-0.1, 0.1),
                               attenuation_db=24.0))
    return lines


def low_frequency_tile(rng, ensemble):
    lines = []
    for line in range(LINES):
        fast_offset = rng.uniform(-0.1, 0.1)
        doppler = rng.uniform(-1.2, 1.2)

        # fast flow, saturates where the phase exceeds 2 fc
        if line == 5:
            doppler = 2.1

        # echo shifted down to fc <= 0 and to fc near 0
        if line == 12:
            fast_offset = -1.1
        if line == 13:
            fast_offset = -0.8
            doppler = -0.25

        flow = vessel(rng, rng.uniform(1500.0, 6000.0), doppler)
        lines.append(flow_line(rng, ensemble, [flow], fast_offset))
    return lines


def aliasing_tile(rng, ensemble):
    lines = []
    for line in range(LINES):
        doppler = rng.choice((-1.0, 1.0)) * rng.uniform(2.0, 3.6)
        layers = [vessel(rng, rng.uniform(1500.0, 6000.0), doppler)]
        if line in (3, 10):
            layers.append(Layer(0, 40, 26000.0, 0.02, "flat"))
        lines.append(flow_line(rng, ensemble, layers,
                               rng.uniform(-0.2, 0.2)))
    return lines


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def workload_case():
    rng = random.Random(2101)
    plans = (
        (baseline_tile, Configuration(8, 32768, 8, 0xFFFFFF)),
        (near_field_tile, Configuration(8, 26214, 5, 60000)),
        (low_frequency_tile, Configuration(8, 9830, 6, 0xFFFFFF)),
        (aliasing_tile, Configuration(8, 45875, 10, 400000)),
    )
    return [Segment(configuration,
                    tile_beats(build(rng, configuration.ensemble),
                               configuration.ensemble))
            for build, configuration in plans]


def ensemble64_case():
    rng = random.Random(2102)
    ensemble = 64
    corners = (-32768, -32767, 32767)
    lines = []
    for line in range(LINES):
        if line == 0:
            lines.append(constant_line(ensemble, (-32768, -32768)))
        elif line == 1:
            lines.append(uniform_line(rng, ensemble, corners))
        elif line in (2, 5, 9, 14):
            flow = Layer(0, DEPTH - 1, 40000.0, rng.uniform(-3.0, 3.0), "flat")
            lines.append(flow_line(rng, ensemble, [flow],
                                   rng.uniform(-0.5, 0.5),
                                   attenuation_db=0.0, noise=300.0))
        elif line == 7:
            lines.append(alternating_line(ensemble, (-32768, -32768),
                                          (-32768, 32767)))
        else:
            lines.append(uniform_line(rng, ensemble))
    configuration = Configuration(ensemble, 32768, 0x200000, 0x7FFFFF)
    return [Segment(configuration, tile_beats(lines, ensemble))]


def weak17_case():
    rng = random.Random(2103)
    ensemble = 17
    patterns = (
        ((32, 0), (32, 2)),
        ((32, 2), (32, 0)),
        ((-32, 0), (-32, -2)),
        ((32, 0), (32, -2)),
        ((0, 32), (-2, 32)),
        ((-32, -2), (-32, 0)),
        ((0, -32), (2, -32)),
        ((2, 32), (0, 32)),
    )
    sigmas = (2.0, 4.0, 6.0, 9.0, 12.0, 16.0, 24.0, 40.0)
    alternating = [alternating_line(ensemble, even, odd)
                   for even, odd in patterns]
    weak = [noise_line(rng, ensemble, sigma) for sigma in sigmas]

    # alternate pairs of lines, so that every lane carries both kinds
    lines = []
    for line in range(LINES):
        source = weak if (line // 2) % 2 else alternating
        lines.append(source[(line // 4) * 2 + line % 2])
    configuration = Configuration(ensemble, 32768, 0, 0xFFFFFF)
    return [Segment(configuration, tile_beats(lines, ensemble))]


def zero_case():
    rng = random.Random(2104)
    ensemble = 8
    constants = {1: (1000, -500), 4: (1, 0), 6: (-32768, 32767),
                 8: (0, 300), 11: (17, -9), 14: (-1, -1)}
    lines = []
    for line in range(LINES):
        if line in (0, 5, 12):
            lines.append(constant_line(ensemble, (0, 0)))
        elif line == 3:
            rows = noise_line(rng, ensemble, 2000.0)
            lines.append(rows[:1] + constant_line(ensemble - 1, (0, 0)))
        elif line in constants:
            lines.append(constant_line(ensemble, constants[line]))
        elif line == 13:
            flow = vessel(rng, 3000.0, 0.9)
            lines.append(flow_line(rng, ensemble, [flow], 0.05))
        else:
            lines.append(noise_line(rng, ensemble, 2000.0))
    configuration = Configuration(ensemble, 32768, 1, 0xFFFFFF)
    return [Segment(configuration, tile_beats(lines, ensemble))]


def framing_case():
    rng = random.Random(2105)
    ensemble = 8
    configuration = Configuration(ensemble, 32768, 40, 0xFFFFFF)
    final_pulse = (ensemble - 1) * BEATS_PER_PULSE

    def tile():
        return tile_beats(baseline_tile(rng, ensemble), ensemble)

    # cut short by the next tile's iq_first in its final pulse
    interrupted = tile()[:final_pulse + 300]

    # one beat of pulse 2 lost
    lost = tile()
    del lost[2 * BEATS_PER_PULSE + 777]

    # iq_last in the final pulse, stream resumes with the next tile
    early = tile()[:final_pulse + 1001]
    early[-1] = early[-1]._replace(last=1)

    complete = tile()

    # iq_first missing after a complete tile
    unmarked = tile()
    unmarked[0] = unmarked[0]._replace(first=0)

    clean = tile()

    return [Segment(configuration, beats) for beats in
            (interrupted, lost, early, complete, unmarked, clean)]


# ----------------------------------------------------------------------------
# Boundary values
# ----------------------------------------------------------------------------

FULL_SCALE = (-32768, -32768)
FINE_REFERENCE = (256, 0)
LARGEST_SAMPLE = (32767, 32767)


def clamp16(value):
    return max(-32768, min(32767, value))


def near_miss_chain(bit, near_is_reference):
    # Three samples in a row, full scale in the middle, so that the near miss
    # (full scale with one bit of its word inverted) meets full scale in one
    # product and a coarse sample meets it in the next. The fine sample,
    # taken against FINE_REFERENCE, cancels what is left, so the three
    # products sum to exactly zero and a product rounded one low shows.
    near = unpack_sample(0x80008000 ^ (1 << bit))
    if near_is_reference:
        near_product = lag_product(FULL_SCALE, near)
        sign = 1
    else:
        near_product = lag_product(near, FULL_SCALE)
        sign = -1
    total = near_product[0] // 128
    difference = sign * near_product[1] // 128
    coarse = (clamp16((total - difference) // 2),
              clamp16((total + difference) // 2))
    if near_is_reference:
        chain = (near, FULL_SCALE, coarse)
    else:
        chain = (coarse, FULL_SCALE, near)
    first = lag_product(chain[1], chain[0])
    second = lag_product(chain[2], chain[1])
    fine = (-first[0] - second[0], -first[1] - second[1])
    require(all(-32768 <= part <= 32767 for part in fine),
            "fine sample out of range")
    require(lag_product(fine, FINE_REFERENCE) == fine, "fine product inexact")
    return chain, fine


def sample_with_power(product):
    # (i, q) with power_product((i, q)) == product
    low = 256 * product - 128
    high = 256 * product + 127
    i = min(32767, math.isqrt(high))
    while i >= 0:
        q = math.isqrt(max(0, high - i * i))
        if q <= 32767 and i * i + q * q >= low:
            return i, q
        i -= 1
    raise ValueError(f"no sample has power product {product}")


def samples_with_power_out(power_out, slots):
    # Samples whose power products add up to 256 x power_out, which rounds
    # to exactly power_out.
    remaining = 256 * power_out
    samples = []
    while remaining > power_product(LARGEST_SAMPLE):
        samples.append(LARGEST_SAMPLE)
        remaining -= power_product(LARGEST_SAMPLE)
    if remaining:
        samples.append(sample_with_power(remaining))
    require(len(samples) <= slots, "too many samples for a pixel")
    return samples


def boundary_case():
    ensemble = 8
    floor = 0x5555
    ceiling = 0xAAAAA
    # Every kind is laid on two neighbouring lines, which puts it on both
    # lanes of a two-lane slice.
    lines = [constant_line(ensemble, (0, 0)) for _ in range(LINES)]
    for copy in range(2):
        slow = lines[copy]
        fast = lines[2 + copy]
        for gate in range(GATES):
            chain, fine = near_miss_chain(gate % 32, gate < 32)
            depth = GATE_SAMPLES * gate

            # slow-time chain on pulses 0 to 2, its correction two depths on
            for pulse, sample in enumerate(chain):
                slow[pulse][depth] = sample
            slow[1][depth + 2] = FINE_REFERENCE
            slow[2][depth + 2] = fine

            # fast-time chain in pulse 1, its correction in pulse 4
            for offset, sample in enumerate(chain):
                fast[1][depth + offset] = sample
            fast[4][depth] = FINE_REFERENCE
            fast[4][depth + 1] = fine

        # power_out on either side of both thresholds
        power = lines[4 + copy]
        targets = (floor - 1, floor, ceiling, ceiling + 1)
        for gate, target in enumerate(targets):
            samples = samples_with_power_out(target, ensemble * GATE_SAMPLES)
            for slot, sample in enumerate(samples):
                pulse, offset = divmod(slot, GATE_SAMPLES)
                power[pulse][GATE_SAMPLES * gate + offset] = sample
    configuration = Configuration(ensemble, 32768, floor, ceiling)
    return [Segment(configuration, tile_beats(lines, ensemble))]


# ----------------------------------------------------------------------------
# Pulse reject
# ----------------------------------------------------------------------------

# iq_reject is set on the first beat of each pulse in REJECTED. It is held on
# the pulse's other beats, or with TOGGLE drawn at random on every beat but
# the first.
def mark_rejects(beats, rejected, toggle=None):
    marked = []
    for position, beat in enumerate(beats):
        pulse, offset = divmod(position, BEATS_PER_PULSE)
        if offset and toggle:
            bit = toggle.getrandbits(1)
        else:
            bit = int(pulse in rejected)
        marked.append(beat._replace(reject=bit))
    return marked


def reject_ensemble8_case():
    rng = random.Random(2106)
    ensemble = 8
    configuration = Configuration(ensemble, 32768, 0, 0xFFFFFF)

    def tile(rejected, toggle=None):
        beats = tile_beats(baseline_tile(rng, ensemble), ensemble)
        return mark_rejects(beats, rejected, toggle)

    # The first-pulse tile follows a tile whose sums are still in the banks.
    return [
        Segment(configuration, tile((3,))),
        Segment(configuration, tile((0,))),
        Segment(configuration, tile((4, 5))),
        Segment(configuration, tile((7,))),
        Segment(configuration._replace(power_floor=1), tile(range(ensemble))),
        Segment(configuration, tile((1, 3, 4), random.Random(2107))),
    ]


def reject_ensemble64_case():
    rng = random.Random(2108)
    ensemble = 64
    configuration = Configuration(ensemble, 32768, 60, 0xFFFFFF)
    beats = tile_beats(baseline_tile(rng, ensemble), ensemble)
    return [Segment(configuration,
                    mark_rejects(beats, (0, 1, 20, 41, 42, 43, 63)))]


CASES = (
    ("workload", workload_case),
    ("ensemble64", ensemble64_case),
    ("weak17", weak17_case),
    ("zero", zero_case),
    ("framing", framing_case),
    ("boundary", boundary_case),
    ("reject_ensemble8", reject_ensemble8_case),
    ("reject_ensemble64", reject_ensemble64_case),
)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

HEADER = (f"// Generated by model/generate_cases.py with the reference model "
          f"(LANES = {LANES}). Do not edit.")


def write_lines(path, lines):
    with open(path, "w", newline="\n") as stream:
        stream.write(HEADER + "\n")
        stream.writelines(line + "\n" for line in lines)


def write_case(directory, name, segments):
    result = run_stream(segments)
    beats = [beat for segment in segments for beat in segment.beats]
    pixels = [word for outcome in result.segments for word in outcome.pixels]
    words = [word for segment, outcome in zip(segments, result.segments)
             for word in segment_words(segment, outcome)]

    # The pulse-reject revision's pixels of a case that sets iq_reject, which
    # must differ from the base revision's in every segment.
    revision = None
    if any(beat.reject for beat in beats):
        revision = run_stream(segments, reject=True)
        for base, outcome in zip(result.segments, revision.segments):
            require(len(base.pixels) == len(outcome.pixels)
                    and base.complete == outcome.complete,
                    "revisions differ in pixel count")
            require(base.pixels != outcome.pixels,
                    "a segment's rejects change no pixel")
        reject_pixels = [word for outcome in revision.segments
                         for word in outcome.pixels]
        write_lines(os.path.join(directory, name + ".reject.pixels.hex"),
                    (f"{word:012x}" for word in reject_pixels))

    beat_digits = 8 * LANES + 1
    write_lines(os.path.join(directory, name + ".beats.hex"),
                (f"{beat_word(beat):0{beat_digits}x}" for beat in beats))
    write_lines(os.path.join(directory, name + ".pixels.hex"),
                (f"{word:012x}" for word in pixels))
    write_lines(os.path.join(directory, name + ".segments.hex"),
                (f"{word:08x}" for word in words))
    return result, len(beats), pixels, revision


def flag_counts(pixels):
    fields = [pixel_fields(word) for word in pixels]

    def count(flag):
        return sum(1 for _, _, flags in fields if flags & flag)

    moving = sum(1 for speed, _, _ in fields if speed)
    saturated = sum(1 for speed, _, _ in fields if abs(speed) == 32767)
    return (len(pixels), count(FIRST), count(LAST), count(LOW_POWER),
            count(HIGH_POWER), count(BAD_FREQUENCY), count(ZERO_LAG),
            moving, saturated)


def main():
    parser = argparse.ArgumentParser(
        description="write the Curlew-CFE test vectors")
    parser.add_argument("--output", default=DEFAULT_OUTPUT,
                        help="directory for the .hex files")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    header = ("case", "beats", "pixels", "FIRST", "LAST", "LOW", "HIGH",
              "BADF", "ZLAG", "v!=0", "vsat", "done")
    row_format = "{:<18}" + "{:>7}" * (len(header) - 1)
    print(row_format.format(*header))
    for name, build in CASES:
        segments = build()
        result, beat_count, pixels, revision = write_case(arguments.output,
                                                          name, segments)
        print(row_format.format(name, beat_count, *flag_counts(pixels),
                                result.complete_tiles))
        if len(segments) > 1:
            for index, (segment, outcome) in enumerate(zip(segments,
                                                           result.segments)):
                print(row_format.format(f"  segment {index}",
                                        len(segment.beats),
                                        *flag_counts(outcome.pixels),
                                        int(outcome.complete)))
        if revision:
            reject_pixels = [word for outcome in revision.segments
                             for word in outcome.pixels]
            print(row_format.format("  reject", beat_count,
                                    *flag_counts(reject_pixels),
                                    revision.complete_tiles))
        if revision and len(segments) > 1:
            for index, (segment, outcome) in enumerate(zip(segments,
                                                           revision.segments)):
                print(row_format.format(f"  reject {index}",
                                        len(segment.beats),
                                        *flag_counts(outcome.pixels),
                                        int(outcome.complete)))
        print(f"  framing errors {result.framing_errors}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
