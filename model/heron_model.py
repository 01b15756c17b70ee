# Heron-CEC reference model

import argparse
import math
import sys
from dataclasses import dataclass, field

import numpy as np

ANTENNAS = 64
BEATS_PER_ANTENNA = 12
SEGMENT_BEATS = ANTENNAS * BEATS_PER_ANTENNA
BINS = 48
TAPS = 64
USERS = 8
MAX_SEGMENTS = 35
SEQUENCE_ENTRIES = BINS * MAX_SEGMENTS
SEQUENCE_WORDS = 512

BIN_BITS = 16
ENTRY_BITS = 8
PRODUCT_BITS = 25
DESCRAMBLER_SHIFT = 11
DESCRAMBLER_BITS = 12
TWIDDLE_SCALE = 511
TWIDDLE_SHIFT = 9
TWIDDLE_PRODUCT_BITS = 23
TAP_BITS = 13
MANTISSA_BITS = 7
MAX_EXPONENT = 7
POWER_SHIFT = 8
POWER_BITS = 16
SUM_BITS = 28
TAP_BOUND = 2900
COUNTER_LIMIT = 0xFFFF
LANES = 3
FRAME = 16
SLOT = 16
BIN_COUNT_EDGE = 7
WINDOW_COUNT_EDGE = 50

FRAMING_COUNTERS = ("early_tlast", "missing_tlast", "tuser_in_segment", "extra_segment", "short_symbol")


# Fixed-point helpers

def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def fits_signed(low, high, bits):
    return -(1 << (bits - 1)) <= low and high <= (1 << (bits - 1)) - 1


def note(trace, name, *values):
    if trace is None or min(np.size(v) for v in values) == 0:
        return
    low = min(int(np.min(v)) for v in values)
    high = max(int(np.max(v)) for v in values)
    if name in trace:
        low = min(low, trace[name][0])
        high = max(high, trace[name][1])
    trace[name] = (low, high)


def note_magnitude(trace, name, real, imag):
    if trace is None:
        return
    largest = int(np.max(real * real + imag * imag))
    trace[name] = max(largest, trace.get(name, 0))


# Descrambler

def descramble_array(bin_i, bin_q, entry_i, entry_q, trace=None, output_bits=DESCRAMBLER_BITS):
    bin_i = np.asarray(bin_i, dtype=np.int64)
    bin_q = np.asarray(bin_q, dtype=np.int64)
    entry_i = np.asarray(entry_i, dtype=np.int64)
    entry_q = np.asarray(entry_q, dtype=np.int64)

    # Multiply by the conjugate entry
    product_i = bin_i * entry_i + bin_q * entry_q
    product_q = bin_q * entry_i - bin_i * entry_q
    note(trace, "descrambler product", product_i, product_q)

    # Round and saturate
    out_i = saturate(round_shift(product_i, DESCRAMBLER_SHIFT), output_bits)
    out_q = saturate(round_shift(product_q, DESCRAMBLER_SHIFT), output_bits)
    note(trace, "descrambler output", out_i, out_q)
    return out_i, out_q


def descramble(bin, entry):
    out_i, out_q = descramble_array(bin[0], bin[1], entry[0], entry[1])
    return int(out_i), int(out_q)


# IDFT

def twiddle(k, N):
    angle = 2.0 * math.pi * (k % N) / N
    cosine = math.floor(TWIDDLE_SCALE * math.cos(angle) + 0.5)
    sine = math.floor(TWIDDLE_SCALE * math.sin(angle) + 0.5)
    return cosine, sine


def butterfly(inputs, trace, stage):
    (r0, i0), (r1, i1), (r2, i2), (r3, i3) = inputs
    sums = [
        (r0 + r1 + r2 + r3, i0 + i1 + i2 + i3),
        (r0 - i1 - r2 + i3, i0 + r1 - i2 - r3),
        (r0 - r1 + r2 - r3, i0 - i1 + i2 - i3),
        (r0 + i1 - r2 - i3, i0 - r1 - i2 + r3),
    ]
    outputs = []
    for real, imag in sums:
        note(trace, f"stage {stage} sum", real, imag)
        real = round_shift(real, 2)
        imag = round_shift(imag, 2)
        note(trace, f"stage {stage} butterfly", real, imag)
        outputs.append((real, imag))
    return outputs


def rotate(real, imag, exponents, N, trace, stage):
    table = [twiddle(int(k), N) for k in exponents]
    cosine = np.array([c for c, _ in table], dtype=np.int64)
    sine = np.array([s for _, s in table], dtype=np.int64)

    # Multiply and round
    product_re = real * cosine - imag * sine
    product_im = real * sine + imag * cosine
    bypass = np.asarray(exponents) == 0
    note(trace, f"stage {stage} product", product_re[..., ~bypass], product_im[..., ~bypass])
    rotated_re = round_shift(product_re, TWIDDLE_SHIFT)
    rotated_im = round_shift(product_im, TWIDDLE_SHIFT)

    # Pass a factor of exactly 1 unchanged
    rotated_re = np.where(bypass, real, rotated_re)
    rotated_im = np.where(bypass, imag, rotated_im)
    note(trace, f"stage {stage} twiddle", rotated_re, rotated_im)
    note_magnitude(trace, f"stage {stage} magnitude", rotated_re, rotated_im)
    return rotated_re, rotated_im


def idft64_array(real, imag, trace=None):
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    shape = real.shape[:-1]
    x_re = np.zeros(shape + (TAPS,), dtype=np.int64)
    x_im = np.zeros(shape + (TAPS,), dtype=np.int64)
    x_re[..., :BINS] = real
    x_im[..., :BINS] = imag
    n1 = np.arange(16)
    m1 = np.arange(4)

    # Stage 1 over n2, twiddle W64^(n1 k2)
    inputs = [(x_re[..., 16 * n2:16 * n2 + 16], x_im[..., 16 * n2:16 * n2 + 16]) for n2 in range(4)]
    stage1 = []
    for k2, (re, im) in enumerate(butterfly(inputs, trace, 1)):
        stage1.append(rotate(re, im, n1 * k2, 64, trace, 1))

    # Stage 2 over m2 within each group of 16, twiddle W16^(m1 k3)
    stage2 = {}
    for k2, (re, im) in enumerate(stage1):
        inputs = [(re[..., 4 * m2:4 * m2 + 4], im[..., 4 * m2:4 * m2 + 4]) for m2 in range(4)]
        for k3, (out_re, out_im) in enumerate(butterfly(inputs, trace, 2)):
            stage2[k2, k3] = rotate(out_re, out_im, m1 * k3, 16, trace, 2)

    # Stage 3 over m1, natural tap order
    taps_re = np.zeros(shape + (TAPS,), dtype=np.int64)
    taps_im = np.zeros(shape + (TAPS,), dtype=np.int64)
    for (k2, k3), (re, im) in stage2.items():
        inputs = [(re[..., i], im[..., i]) for i in range(4)]
        for k4, (out_re, out_im) in enumerate(butterfly(inputs, trace, 3)):
            taps_re[..., k2 + 4 * k3 + 16 * k4] = out_re
            taps_im[..., k2 + 4 * k3 + 16 * k4] = out_im
    note(trace, "tap", taps_re, taps_im)
    note_magnitude(trace, "tap magnitude", taps_re, taps_im)
    return taps_re, taps_im


def idft64(bins48):
    real = [b[0] for b in bins48]
    imag = [b[1] for b in bins48]
    taps_re, taps_im = idft64_array(real, imag)
    return [(int(r), int(i)) for r, i in zip(taps_re, taps_im)]


# Quantizer and window word

def quantize(window4):
    components = [int(c) for tap in window4 for c in tap]
    low = -(1 << (MANTISSA_BITS - 1))
    high = (1 << (MANTISSA_BITS - 1)) - 1

    # Find the smallest exponent that keeps every component in range
    for exponent in range(MAX_EXPONENT + 1):
        if all(low <= (x >> exponent) <= high for x in components):
            break
    else:
        raise ValueError(f"window {window4} needs an exponent over {MAX_EXPONENT}")

    # Round and saturate the mantissas
    if exponent > 0:
        components = [round_shift(x, exponent) for x in components]
    mantissas = [min(max(x, low), high) for x in components]
    return exponent, mantissas


def pack_word(exponent, mantissas):
    word = 0
    for i, mantissa in enumerate(mantissas):
        word |= (mantissa & 0x7F) << (MANTISSA_BITS * i)
    return word | (exponent << 56)


def unpack_word(word):
    mantissas = [to_signed(word >> (MANTISSA_BITS * i), MANTISSA_BITS) for i in range(8)]
    return (word >> 56) & 0xF, mantissas


# Full-scale counts

def bin_at_limit(out_i, out_q):
    low = -(1 << (DESCRAMBLER_BITS - 1))
    high = (1 << (DESCRAMBLER_BITS - 1)) - 1
    out_i = np.asarray(out_i)
    out_q = np.asarray(out_q)
    return (out_i == low) | (out_i == high) | (out_q == low) | (out_q == high)


def window_at_limit(mantissas):
    low = -(1 << (MANTISSA_BITS - 1))
    high = (1 << (MANTISSA_BITS - 1)) - 1
    return any(m == low or m == high for m in mantissas)


def count_saturating(count, increment):
    return min(count + increment, COUNTER_LIMIT)


def segment_full_scale(desc_i, desc_q, taps_re, taps_im, windows):
    # Sum the flags of each frame cycle's three lanes, bins c, c + 16 and c + 32
    flags = bin_at_limit(desc_i, desc_q)
    bins = flags.reshape(ANTENNAS, LANES, FRAME).sum(axis=1)

    # Flag every user's window, enabled or not
    flagged = np.zeros((ANTENNAS, USERS), dtype=bool)
    for u in range(USERS):
        columns = [(windows[u] + t) % TAPS for t in range(4)]
        for a in range(ANTENNAS):
            _, mantissas = quantize([(taps_re[a, c], taps_im[a, c]) for c in columns])
            flagged[a, u] = window_at_limit(mantissas)
    return bins.astype(np.int64), flagged


def segment_events(bins, flagged):
    # Edges relative to the first grid read of the segment's slot 0
    events = []
    for a in range(ANTENNAS):
        events += [(SLOT * a + BIN_COUNT_EDGE + c, int(bins[a, c]), 0) for c in range(FRAME)]
        events += [(SLOT * a + WINDOW_COUNT_EDGE + u, 0, int(flagged[a, u])) for u in range(USERS)]
    return sorted(events)


class FullScaleCounter:
    def __init__(self):
        self.bins = 0
        self.windows = 0

    def add(self, bins, windows):
        self.bins = count_saturating(self.bins, bins)
        self.windows = count_saturating(self.windows, windows)

    def clear(self):
        self.bins = 0
        self.windows = 0

    def register(self):
        return self.windows << 16 | self.bins


# Tracker

def power(tap):
    return (int(tap[0]) ** 2 + int(tap[1]) ** 2) >> POWER_SHIFT


def power_array(real, imag):
    return (real * real + imag * imag) >> POWER_SHIFT


def peak_search(sums, range_start, range_last, precursor):
    best_tap = range_start % TAPS
    for i in range(range_last + 1):
        tap = (range_start + i) % TAPS
        if sums[tap] > sums[best_tap]:
            best_tap = tap
    return best_tap, (best_tap - precursor) % TAPS


# Configuration

@dataclass
class User:
    window: int = 0
    precursor: int = 0
    range_start: int = 0
    range_last: int = 0
    enable: bool = False

    def register(self):
        value = (self.window & 0x3F) | (self.precursor & 0x3F) << 8
        value |= (self.range_start & 0x3F) << 16 | (self.range_last & 0x3F) << 24
        return value | int(self.enable) << 31


@dataclass
class Config:
    segments: int = MAX_SEGMENTS
    tracking: bool = False
    users: list = field(default_factory=lambda: [User() for _ in range(USERS)])

    def register(self):
        return (self.segments & 0x3F) | int(self.tracking) << 8

    def segment_count(self):
        return min(max(self.segments & 0x3F, 1), MAX_SEGMENTS)

    def registers(self):
        lines = [(0x004, self.register())]
        lines += [(0x040 + 4 * u, user.register()) for u, user in enumerate(self.users)]
        return lines


def publish_windows(config, sums):
    if config.tracking and sums is not None:
        return [peak_search(sums, u.range_start, u.range_last, u.precursor)[1] for u in config.users]
    return [u.window for u in config.users]


# Sequence store

def sequence_words(entries):
    padded = list(entries) + [(0, 0)] * (4 * SEQUENCE_WORDS - len(entries))
    words = []
    for w in range(SEQUENCE_WORDS):
        word = 0
        for i in range(4):
            entry_i, entry_q = padded[4 * w + i]
            word |= ((entry_i & 0xFF) | (entry_q & 0xFF) << 8) << (16 * i)
        words.append(word)
    return words


def sequence_entries(words):
    entries = []
    for word in words:
        for i in range(4):
            half = word >> (16 * i)
            entries.append((to_signed(half, 8), to_signed(half >> 8, 8)))
    return entries


# Stream simulator

def beat_bins(received):
    bins_i = np.zeros((SEGMENT_BEATS, 4), dtype=np.int64)
    bins_q = np.zeros((SEGMENT_BEATS, 4), dtype=np.int64)
    for b, tdata in enumerate(received):
        for j in range(4):
            bins_i[b, j] = to_signed(tdata >> (32 * j), 16)
            bins_q[b, j] = to_signed(tdata >> (32 * j + 16), 16)
    return bins_i.reshape(ANTENNAS, BINS), bins_q.reshape(ANTENNAS, BINS)


def mark_beats(data, tuser=False):
    # Pack bins of shape (beats, 4, 2) into one segment of beats
    beats = []
    for b, row in enumerate(np.asarray(data)):
        tdata = sum((int(i) & 0xFFFF | (int(q) & 0xFFFF) << 16) << (32 * j) for j, (i, q) in enumerate(row))
        beats.append((tdata, b == len(data) - 1, tuser and b == 0))
    return beats


def frame_segments(beats, counts):
    segments = []
    current = None
    first = False
    dropping = True
    for tdata, tlast, tuser in beats:

        # Start a symbol on tuser, closing any open segment
        if tuser:
            if current is not None:
                segments.append((first, current))
                counts["tuser_in_segment"] += 1
            current = []
            first = True
            dropping = False
        elif dropping:
            continue
        elif current is None:
            current = []
            first = False
        current.append(tdata)

        # Close on tlast or after the last beat
        if tlast:
            if len(current) < SEGMENT_BEATS:
                counts["early_tlast"] += 1
            segments.append((first, current))
            current = None
        elif len(current) == SEGMENT_BEATS:
            counts["missing_tlast"] += 1
            segments.append((first, current))
            current = None
            dropping = True
    return segments


def descramble_segment(received, segment, entries):
    bins_i, bins_q = beat_bins(received)
    chunk = entries[BINS * segment:BINS * segment + BINS]
    entry_i = np.array([e[0] for e in chunk], dtype=np.int64)
    entry_q = np.array([e[1] for e in chunk], dtype=np.int64)
    return descramble_array(bins_i, bins_q, entry_i, entry_q)


def segment_words(taps_re, taps_im, windows, config, first_segment):
    words = []
    for u, user in enumerate(config.users):
        if not user.enable:
            continue
        columns = [(windows[u] + t) % TAPS for t in range(4)]
        for a in range(ANTENNAS):
            window4 = [(taps_re[a, c], taps_im[a, c]) for c in columns]
            words.append([False, False, pack_word(*quantize(window4))])
    if words:
        words[0][0] = first_segment
        words[-1][1] = True
    return [tuple(w) for w in words]


@dataclass
class StreamResult:
    words: list
    counts: dict
    windows: list
    sums: list
    full_scale: list = field(default_factory=list)
    full_scale_counter: FullScaleCounter = None


def simulate_stream(beats, configs, entries, progress=None, full_scale=False):
    counts = {name: 0 for name in FRAMING_COUNTERS}
    segments = frame_segments(beats, counts)
    result = StreamResult([], counts, [], [])
    if full_scale:
        result.full_scale_counter = FullScaleCounter()

    symbol = -1
    in_symbol = False
    last_sums = None
    for first, received in segments:

        # Sort the segment into the symbol sequence
        if first:
            if in_symbol:
                counts["short_symbol"] += 1
                last_sums = sums
            symbol += 1
            config = configs[min(symbol, len(configs) - 1)]
            windows = publish_windows(config, last_sums)
            result.windows.append(windows)
            sums = np.zeros(TAPS, dtype=np.int64)
            segment = 0
            in_symbol = True
        elif not in_symbol:
            counts["extra_segment"] += 1
            continue

        # Transform, accumulate and cut windows
        desc_i, desc_q = descramble_segment(received, segment, entries)
        taps_re, taps_im = idft64_array(desc_i, desc_q)
        sums += power_array(taps_re, taps_im).sum(axis=0)
        if full_scale:
            bins, flagged = segment_full_scale(desc_i, desc_q, taps_re, taps_im, windows)
            result.full_scale.append((symbol, segment, bins, flagged))
            for _, bin_count, window_count in segment_events(bins, flagged):
                result.full_scale_counter.add(bin_count, window_count)
        assert int(sums.max()) < 1 << SUM_BITS
        result.words += segment_words(taps_re, taps_im, windows, config, segment == 0)
        if progress:
            progress(symbol, segment)
        segment += 1

        # End the symbol after its last configured segment
        if segment == config.segment_count():
            in_symbol = False
            last_sums = sums
            result.sums.append([int(s) for s in sums])

    if in_symbol:
        result.sums.append([int(s) for s in sums])
    for name in counts:
        counts[name] = min(counts[name], COUNTER_LIMIT)
    return result


# Width check

def ideal_node_maps():
    # Run the transform in floating point on each unit input to get every node as a linear map
    eye = np.eye(BINS, dtype=complex)
    x = np.zeros((BINS, TAPS), dtype=complex)
    x[:, :BINS] = eye
    n1 = np.arange(16)
    m1 = np.arange(4)
    maps = {1: [], 2: [], 3: []}

    def spin(values, count):
        return [sum(values[n] * (1j ** (n * k)) for n in range(4)) / 4 for k in range(count)]

    stage1 = spin([x[:, 16 * n2:16 * n2 + 16] for n2 in range(4)], 4)
    stage1 = [a * np.exp(2j * np.pi * n1 * k2 / 64) for k2, a in enumerate(stage1)]
    maps[1] = [a[:, i] for a in stage1 for i in range(16)]
    stage2 = {}
    for k2, a in enumerate(stage1):
        outputs = spin([a[:, 4 * m2:4 * m2 + 4] for m2 in range(4)], 4)
        for k3, b in enumerate(outputs):
            stage2[k2, k3] = b * np.exp(2j * np.pi * m1 * k3 / 16)
            maps[2] += [stage2[k2, k3][:, i] for i in range(4)]
    for b in stage2.values():
        maps[3] += spin([b[:, i] for i in range(4)], 4)
    return maps


def adversarial_inputs(limit, directions=16):
    # Choose each bin at a corner so that every term pushes one node along one direction
    high = limit - 1
    low = -limit
    patterns_i = []
    patterns_q = []
    for stage, nodes in ideal_node_maps().items():
        for node in nodes:
            for d in range(directions):
                aligned = node * np.exp(-2j * np.pi * d / directions)
                patterns_i.append(np.where(aligned.real >= 0, high, low))
                patterns_q.append(np.where(-aligned.imag >= 0, high, low))
    return np.array(patterns_i, dtype=np.int64), np.array(patterns_q, dtype=np.int64)


def check_widths(inject=False, seed=1):
    rng = np.random.default_rng(seed)
    trace = {}
    failures = []

    def require(condition, text):
        print(("  ok    " if condition else "  FAIL  ") + text)
        if not condition:
            failures.append(text)

    # Drive the descrambler at its corners and at random
    print("descrambler: corner and random bins and sequence entries")
    output_bits = DESCRAMBLER_BITS + 1 if inject else DESCRAMBLER_BITS
    bin_corners = np.array([-32768, -32767, -1, 0, 1, 32767])
    entry_corners = np.array([-128, -127, -1, 0, 1, 127])
    grid = np.array(np.meshgrid(bin_corners, bin_corners, entry_corners, entry_corners)).reshape(4, -1)
    descramble_array(*grid, trace=trace, output_bits=output_bits)
    random_bins = rng.integers(-32768, 32768, size=(2, 200000))
    random_entries = rng.integers(-128, 128, size=(2, 200000))
    descramble_array(*random_bins, *random_entries, trace=trace, output_bits=output_bits)
    print(f"  {grid.shape[1]} corner and 200000 random products")
    low, high = trace["descrambler product"]
    require(fits_signed(low, high, PRODUCT_BITS), f"product {low} to {high} fits {PRODUCT_BITS} bits")
    low, high = trace["descrambler output"]
    require(fits_signed(low, high, DESCRAMBLER_BITS), f"output {low} to {high} fits {DESCRAMBLER_BITS} bits")

    # Drive the IDFT with adversarial, corner and random bins
    print("idft: adversarial phase patterns, corners and random bins")
    limit = 1 << (output_bits - 1)
    idft_trace = {}
    pattern_i, pattern_q = adversarial_inputs(limit)
    corners = np.array([-limit, limit - 1, 0])
    corner_i = np.repeat(corners, 3)[:, None] * np.ones(BINS, dtype=np.int64)
    corner_q = np.tile(corners, 3)[:, None] * np.ones(BINS, dtype=np.int64)
    alternating = np.where(np.arange(BINS) % 2 == 0, limit - 1, -limit)[None, :]
    random_i = rng.integers(-limit, limit, size=(20000, BINS))
    random_q = rng.integers(-limit, limit, size=(20000, BINS))
    phase = rng.uniform(0, 2 * np.pi, size=(20000, BINS))
    circle_i = np.floor((limit - 1) * np.cos(phase) + 0.5).astype(np.int64)
    circle_q = np.floor((limit - 1) * np.sin(phase) + 0.5).astype(np.int64)
    signs_i = np.where(rng.integers(0, 2, size=(20000, BINS)) == 1, limit - 1, -limit)
    signs_q = np.where(rng.integers(0, 2, size=(20000, BINS)) == 1, limit - 1, -limit)
    all_i = np.concatenate([pattern_i, corner_i, alternating, -alternating - 1, random_i, circle_i, signs_i])
    all_q = np.concatenate([pattern_q, corner_q, alternating, alternating, random_q, circle_q, signs_q])
    taps_re, taps_im = idft64_array(all_i, all_q, trace=idft_trace)
    print(f"  {len(pattern_i)} adversarial, {len(corner_i) + 2} corner and 60000 random transforms")
    for stage in (1, 2, 3):
        sum_bits = TAP_BITS + 1 if stage == 1 else TAP_BITS + 2
        low, high = idft_trace[f"stage {stage} sum"]
        require(fits_signed(low, high, sum_bits), f"stage {stage} sum {low} to {high} fits {sum_bits} bits")
        low, high = idft_trace[f"stage {stage} butterfly"]
        require(fits_signed(low, high, TAP_BITS), f"stage {stage} butterfly {low} to {high} fits {TAP_BITS} bits")
        require(max(-low, high) < TAP_BOUND, f"stage {stage} butterfly components under {TAP_BOUND}")
        if stage < 3:
            low, high = idft_trace[f"stage {stage} product"]
            require(fits_signed(low, high, TWIDDLE_PRODUCT_BITS),
                    f"stage {stage} product {low} to {high} fits {TWIDDLE_PRODUCT_BITS} bits")
            low, high = idft_trace[f"stage {stage} twiddle"]
            require(fits_signed(low, high, TAP_BITS), f"stage {stage} twiddle {low} to {high} fits {TAP_BITS} bits")
            require(max(-low, high) < TAP_BOUND, f"stage {stage} twiddle components under {TAP_BOUND}")
            magnitude = math.sqrt(idft_trace[f"stage {stage} magnitude"])
            require(magnitude < TAP_BOUND, f"stage {stage} magnitude {magnitude:.1f} under {TAP_BOUND}")
    low, high = idft_trace["tap"]
    require(max(-low, high) < TAP_BOUND, f"tap components {low} to {high} under {TAP_BOUND}")
    magnitude = math.sqrt(idft_trace["tap magnitude"])
    require(magnitude < TAP_BOUND, f"tap magnitude {magnitude:.1f} under {TAP_BOUND}")

    # Check twiddle magnitudes
    largest = max(math.hypot(*twiddle(k, 64)) for k in range(64))
    require(largest <= 511.72, f"largest twiddle magnitude {largest:.2f} at most 511.72")

    # Check tap power and the symbol sum
    print("tracker: power of every transform tap and 2240 worst powers")
    powers = power_array(taps_re, taps_im)
    largest_power = int(powers.max())
    require(largest_power < 1 << POWER_BITS, f"power up to {largest_power} fits {POWER_BITS} bits")
    bound_power = (TAP_BOUND * TAP_BOUND - 1) >> POWER_SHIFT
    require(bound_power < 1 << POWER_BITS, f"power bound {bound_power} for magnitude under {TAP_BOUND}")
    total = ANTENNAS * MAX_SEGMENTS * max(largest_power, bound_power)
    require(total < 1 << SUM_BITS, f"sum of 2240 powers {total} fits {SUM_BITS} bits")

    # Quantize every single-component window and random windows
    print("quantizer: every component value and random windows")
    tap_limit = 1 << (TAP_BITS - 1)
    worst_error = 0
    windows = [[(x, 0), (0, 0), (0, 0), (0, 0)] for x in range(-tap_limit, tap_limit)]
    windows += [[tuple(int(v) for v in rng.integers(-tap_limit, tap_limit, 2)) for _ in range(4)]
                for _ in range(20000)]
    exponents = set()
    for window4 in windows:
        exponent, mantissas = quantize(window4)
        exponents.add(exponent)
        word = pack_word(exponent, mantissas)
        components = [c for tap in window4 for c in tap]
        error = max(abs((m << exponent) - c) for m, c in zip(mantissas, components))
        worst_error = max(worst_error, error)
        if word >> 60 or unpack_word(word) != (exponent, mantissas):
            failures.append(f"window {window4} packs to {word:016x}")
    require(max(exponents) <= MAX_EXPONENT, f"exponents {min(exponents)} to {max(exponents)} fit 4 bits")
    require(worst_error <= 1 << (MAX_EXPONENT - 1), f"worst mantissa error {worst_error}")

    if failures:
        print(f"width check FAILED: {len(failures)} violations")
        return 1
    print("width check passed")
    return 0


# Self-test

def self_test():
    failures = []

    def expect(name, got, wanted):
        passed = got == wanted
        print(("  ok    " if passed else "  FAIL  ") + f"{name}: {got}" + ("" if passed else f", wanted {wanted}"))
        if not passed:
            failures.append(name)

    # Compare the IDFT with numpy
    print("idft64 against numpy ifft")
    rng = np.random.default_rng(7)
    bins_i = rng.integers(-2048, 2048, size=(2000, BINS))
    bins_q = rng.integers(-2048, 2048, size=(2000, BINS))
    taps_re, taps_im = idft64_array(bins_i, bins_q)
    padded = np.zeros((2000, TAPS), dtype=complex)
    padded[:, :BINS] = bins_i + 1j * bins_q
    reference = np.fft.ifft(padded, axis=1)
    error = max(np.abs(taps_re - reference.real).max(), np.abs(taps_im - reference.imag).max())
    print(f"  largest difference over 2000 random symbols: {error:.2f} LSB")
    if error > 3.0:
        failures.append("idft64 accuracy")
    single = idft64([(1000, 0)] + [(0, 0)] * 47)
    expect("impulse at bin 0", single[0:3], [(16, 0), (16, 0), (16, 0)])

    # Check twiddle rounding margin
    margin = min(abs((TWIDDLE_SCALE * f(2 * math.pi * k / 64)) % 1.0 - 0.5)
                 for k in range(64) for f in (math.cos, math.sin))
    print(f"  twiddle values lie at least {margin:.4f} from a rounding tie")
    if margin < 1e-6:
        failures.append("twiddle tie")

    # Work descrambler examples by hand
    print("descrambler examples")
    expect("(1000, 0) by (127, 0)", descramble((1000, 0), (127, 0)), (62, 0))
    expect("(0, 1000) by (0, 127)", descramble((0, 1000), (0, 127)), (62, 0))
    expect("(1024, 0) by (1, 0), half rounds up", descramble((1024, 0), (1, 0)), (1, 0))
    expect("(-1024, 0) by (1, 0), half rounds up", descramble((-1024, 0), (1, 0)), (0, 0))
    expect("(-1025, 0) by (1, 0)", descramble((-1025, 0), (1, 0)), (-1, 0))
    expect("(-32768, 0) by (127, 0)", descramble((-32768, 0), (127, 0)), (-2032, 0))
    expect("(32767, 32767) by (127, -127), saturates", descramble((32767, 32767), (127, -127)), (0, 2047))

    # Work quantizer examples by hand
    print("quantizer examples")
    zero = [(0, 0)] * 3
    expect("zeros", quantize([(0, 0)] + zero), (0, [0] * 8))
    expect("(63, -64)", quantize([(63, -64)] + zero), (0, [63, -64] + [0] * 6))
    expect("(64, 0)", quantize([(64, 0)] + zero), (1, [32] + [0] * 7))
    expect("(127, -128), carry saturates", quantize([(127, -128)] + zero), (1, [63, -64] + [0] * 6))
    expect("(4095, -4096)", quantize([(4095, -4096)] + zero), (6, [63, -64] + [0] * 6))
    mixed = quantize([(100, -37), (-3, 5), (0, 0), (0, 0)])
    expect("(100, -37), (-3, 5)", mixed, (1, [50, -18, -1, 3, 0, 0, 0, 0]))
    expect("packed word", f"{pack_word(*mixed):016x}", "01000000007ff732")

    # Work tracker examples by hand
    print("tracker examples")
    expect("power of (2047, -2048)", power((2047, -2048)), 32752)
    sums = [0] * TAPS
    sums[62] = 9
    sums[1] = 9
    sums[5] = 4
    expect("tie across the wrap", peak_search(sums, 60, 7, 3), (62, 59))
    expect("peak less precursor wraps", peak_search(sums, 0, 7, 3), (1, 62))

    # Work full-scale examples by hand
    print("full-scale examples")
    corners = [(2047, 0), (-2048, 0), (0, 2047), (0, -2048), (2047, -2048), (2046, 0), (-2047, 0), (2046, -2047),
               (0, 0)]
    flags = bin_at_limit([c[0] for c in corners], [c[1] for c in corners])
    expect("bins at a 12-bit limit", [bool(f) for f in flags], [True] * 5 + [False] * 4)
    expect("window with 63 and -64", window_at_limit([63, -64, 0, 0, 0, 0, 0, 0]), True)
    expect("window with 62 and -63", window_at_limit([62, -63, 62, -63, 0, 0, 0, 0]), False)
    expect("0xFFFB plus 3", count_saturating(0xFFFB, 3), 0xFFFE)
    expect("0xFFFE plus 3 saturates", count_saturating(0xFFFE, 3), 0xFFFF)
    expect("0xFFFF plus 1 holds", count_saturating(0xFFFF, 1), 0xFFFF)

    # Count a random segment bin by bin and word by word
    print("full-scale counts against a bin-by-bin count")
    config = Config(segments=1, users=[User(window=8 * u + 3, enable=True) for u in range(USERS)])
    entries = [tuple(int(v) for v in rng.integers(-128, 128, 2)) for _ in range(SEQUENCE_ENTRIES)]
    data = rng.integers(-32768, 32768, size=(SEGMENT_BEATS, 4, 2))
    beats = mark_beats(data, tuser=True)
    result = simulate_stream(beats, [config], entries, full_scale=True)
    _, _, bins, flagged = result.full_scale[0]
    reference = np.zeros((ANTENNAS, FRAME), dtype=np.int64)
    for a in range(ANTENNAS):
        for b in range(BINS):
            beat, j = divmod(BINS * a + b, 4)
            out = descramble(tuple(int(v) for v in data[beat, j]), entries[b])
            reference[a, b % FRAME] += int(bool(bin_at_limit(*out)))
    words = [unpack_word(word)[1] for _, _, word in result.words]
    word_flags = np.array([window_at_limit(m) for m in words]).reshape(USERS, ANTENNAS).T
    print(f"  {int(reference.sum())} of {ANTENNAS * BINS} bins and {int(word_flags.sum())} of "
          f"{ANTENNAS * USERS} windows at a limit")
    expect("bins of each frame cycle", bool((bins == reference).all()), True)
    expect("windows of each user", bool((flagged == word_flags).all()), True)
    expect("counter after one segment", f"{result.full_scale_counter.register():08x}",
           f"{int(word_flags.sum()) << 16 | int(reference.sum()):08x}")

    # Put both components of every bin at a limit, then run until the bins saturate
    print("full-scale once per bin and saturation")
    both = np.zeros((SEGMENT_BEATS, 4, 2), dtype=np.int64)
    both[:, :, 0] = 4
    both[:, :, 1] = -32748
    entries = [(-128, -128)] * SEQUENCE_ENTRIES
    config = Config(segments=1, users=[User(window=0) for _ in range(USERS)])
    expect("descrambled corner bin", descramble((4, -32748), (-128, -128)), (2047, 2047))
    result = simulate_stream(mark_beats(both, tuser=True) * 22, [config], entries, full_scale=True)
    per_segment = [int(bins.sum()) for _, _, bins, _ in result.full_scale]
    windows = sum(int(flagged.sum()) for _, _, _, flagged in result.full_scale)
    expect("bins of each segment with both components at a limit", set(per_segment), {ANTENNAS * BINS})
    expect("22 segments of 3072 bins", f"{result.full_scale_counter.register():08x}",
           f"{min(windows, COUNTER_LIMIT) << 16 | COUNTER_LIMIT:08x}")

    # Cross each limit by one increment
    counter = FullScaleCounter()
    counter.bins = 0xFFFE
    counter.windows = 0xFFFE
    counter.add(0, 1)
    expect("windows at the limit", f"{counter.register():08x}", "fffffffe")
    counter.add(3, 1)
    expect("both past the limit", f"{counter.register():08x}", "ffffffff")
    counter.clear()
    expect("cleared", f"{counter.register():08x}", "00000000")

    if failures:
        print(f"self-test FAILED: {', '.join(failures)}")
        return 1
    print("self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Heron-CEC reference model")
    parser.add_argument("--check-widths", action="store_true", help="run every stage on worst-case inputs")
    parser.add_argument("--inject", action="store_true", help="widen the descrambler output by one bit")
    parser.add_argument("--self-test", action="store_true", help="compare with numpy and worked examples")
    args = parser.parse_args()
    status = 0
    check = args.check_widths or args.inject
    if args.self_test or not check:
        status |= self_test()
    if check:
        status |= check_widths(inject=args.inject)
    return status


if __name__ == "__main__":
    sys.exit(main())
