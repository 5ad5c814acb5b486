"""Bit-exact data path of the correlator, one frame at a time."""

import math

from tables import hann, rotator, twiddle

POINTS = 64
HOP = POINTS // 2
BINS = POINTS // 2
WORDS_PER_BIN = 16
RESULT_WORDS = BINS * WORDS_PER_BIN

INPUT_WIDTH = 12
CORNER_TURN_WIDTH = 16
ACCUMULATOR_MIN = -(1 << 31)
ACCUMULATOR_MAX = (1 << 31) - 1

# Magnitude bounds after each stage pair and after the output rounding at
# N = 64, as the specification states them. Other lengths use the same rule
# (inputs summed / 2 x full scale x sqrt 2), rounded up.
SPECIFIED_STAGE_BOUNDS = {64: [5791, 23165, 92660]}
SPECIFIED_OUTPUT_BOUND = {64: 23166}
SPLIT_BOUND = 16384
PRODUCT_BOUND = 1 << 20

BASELINES = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


class BoundError(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise BoundError(message)


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def log2(points):
    bits = points.bit_length() - 1
    assert 1 << bits == points
    return bits


def derived_stage_bound(inputs_summed):
    # ceil(inputs/2 * 2047.5 * sqrt(2)) without floats past the tables
    scaled = inputs_summed * 4095
    square = 2 * scaled * scaled
    root = math.isqrt(square)
    if root * root < square:
        root += 1
    return -(-root // 4)


class Fft:
    """Radix-2^2 decimation-in-frequency FFT exactly as the stage-pair pseudocode."""

    def __init__(self, points=POINTS, check_bounds=True):
        self.points = points
        self.bits = log2(points)
        self.twiddles = twiddle(points)
        self.check_bounds = check_bounds
        self.output_shift = self.bits - 4
        self.stage_bounds = SPECIFIED_STAGE_BOUNDS.get(points)
        if self.stage_bounds is None:
            self.stage_bounds = [derived_stage_bound(4 ** (p + 1))
                                 for p in range(self.bits // 2)]
            if self.bits % 2:
                self.stage_bounds.append(derived_stage_bound(points))
        self.output_bound = SPECIFIED_OUTPUT_BOUND.get(points)
        if self.output_bound is None:
            last = self.stage_bounds[-1]
            self.output_bound = (last + (1 << (self.output_shift - 1))) >> self.output_shift
        # largest magnitude seen per stage, for the bound tests
        self.peaks = [0] * (len(self.stage_bounds) + 1)

    def rotate(self, value, index):
        c, s = self.twiddles[index]
        re, im = value
        return ((re * c - im * s + (1 << 13)) >> 14,
                (re * s + im * c + (1 << 13)) >> 14)

    def stage_check(self, values, width, stage):
        peak = max(max(abs(re), abs(im)) for re, im in values)
        self.peaks[stage] = max(self.peaks[stage], peak)
        if not self.check_bounds:
            return
        check(peak < (1 << (width - 1)),
              f"FFT stage {stage} value {peak} overflows {width} bits")
        check(peak <= self.stage_bounds[stage],
              f"FFT stage {stage} value {peak} above bound {self.stage_bounds[stage]}")

    def transform(self, block):
        """Output positions 0 to N-1 for one block; position p holds bin bitrev(p)."""
        n = self.points
        v = [(int(re), int(im)) for re, im in block]
        check(len(v) == n, "block length")
        for re, im in v:
            check(fits(re, INPUT_WIDTH) and fits(im, INPUT_WIDTH), "FFT input width")

        size = n
        width = INPUT_WIDTH
        stage = 0
        while size >= 4:
            quarter = size // 4
            for base in range(0, n, size):
                for k in range(quarter):
                    i0 = base + k
                    i1 = i0 + quarter
                    i2 = i1 + quarter
                    i3 = i2 + quarter
                    a0, a1, a2, a3 = v[i0], v[i1], v[i2], v[i3]

                    p0 = (a0[0] + a2[0], a0[1] + a2[1])
                    p1 = (a1[0] + a3[0], a1[1] + a3[1])
                    q0 = (a0[0] - a2[0], a0[1] - a2[1])
                    q1 = (a1[1] - a3[1], a3[0] - a1[0])
                    if self.check_bounds:
                        for value in (p0, p1, q0, q1):
                            check(fits(value[0], width + 1) and fits(value[1], width + 1),
                                  f"first butterfly of stage pair {stage} overflows")

                    y0 = (p0[0] + p1[0], p0[1] + p1[1])
                    y1 = (p0[0] - p1[0], p0[1] - p1[1])
                    y2 = (q0[0] + q1[0], q0[1] + q1[1])
                    y3 = (q0[0] - q1[0], q0[1] - q1[1])
                    if self.check_bounds:
                        for value in (y0, y1, y2, y3):
                            check(fits(value[0], width + 2) and fits(value[1], width + 2),
                                  f"second butterfly of stage pair {stage} overflows")

                    if size > 4:
                        step = n // size
                        y1 = self.rotate(y1, 2 * k * step)
                        y2 = self.rotate(y2, k * step)
                        y3 = self.rotate(y3, 3 * k * step)

                    v[i0], v[i1], v[i2], v[i3] = y0, y1, y2, y3
            width += 2
            size //= 4
            self.stage_check(v, width, stage)
            stage += 1

        if size == 2:
            for base in range(0, n, 2):
                a, b = v[base], v[base + 1]
                v[base] = (a[0] + b[0], a[1] + b[1])
                v[base + 1] = (a[0] - b[0], a[1] - b[1])
            width += 1
            self.stage_check(v, width, stage)
            stage += 1

        shift = self.output_shift
        half = 1 << (shift - 1)
        out = [((re + half) >> shift, (im + half) >> shift) for re, im in v]
        peak = max(max(abs(re), abs(im)) for re, im in out)
        self.peaks[stage] = max(self.peaks[stage], peak)
        if self.check_bounds:
            check(peak < (1 << (CORNER_TURN_WIDTH - 1)), "FFT output overflows 16 bits")
            check(peak <= self.output_bound,
                  f"FFT output {peak} above bound {self.output_bound}")
        return out

    def bins(self, block):
        """The same transform in natural bin order."""
        out = self.transform(block)
        natural = [None] * self.points
        for position, value in enumerate(out):
            natural[bit_reverse(position, self.bits)] = value
        return natural


def window_sample(code, coefficient):
    return ((code - 128) * coefficient + 128) >> 8


def real_split(z_k, z_mirror):
    a, b = z_k
    c, d = z_mirror
    x_a = ((a + c + 1) >> 1, (b - d + 1) >> 1)
    x_b = ((b + d + 1) >> 1, (c - a + 1) >> 1)
    return x_a, x_b


def rotation_index(k, slope):
    return ((k * slope) & 0xFFFF) >> 6


def rotate(value, k, slope):
    c, s = rotator(rotation_index(k, slope))
    re, im = value
    return ((re * c - im * s + 8192) >> 14,
            (re * s + im * c + 8192) >> 14)


def product_words(spectra):
    """The 16 product words of one bin from the four rotated spectra."""
    words = []
    for re, im in spectra:
        words.append((re * re + im * im + 128) >> 8)
    for i, j in BASELINES:
        re_i, im_i = spectra[i]
        re_j, im_j = spectra[j]
        words.append((re_i * re_j + im_i * im_j + 128) >> 8)
        words.append((im_i * re_j - re_i * im_j + 128) >> 8)
    return words


class FramePath:
    """Window, FFT, corner turn, real split, rotator and cross-multiplier."""

    def __init__(self, points=POINTS, check_bounds=True):
        self.points = points
        self.bins = points // 2
        self.window = hann(points)
        self.fft = Fft(points, check_bounds)
        self.check_bounds = check_bounds

    def pack(self, codes_a, codes_b):
        return [(window_sample(a, w), window_sample(b, w))
                for a, b, w in zip(codes_a, codes_b, self.window)]

    def pair_spectra(self, codes_a, codes_b):
        """X_A and X_B for bins 0 to N/2-1 of one telescope pair."""
        n = self.points
        z = self.fft.bins(self.pack(codes_a, codes_b))
        spectrum_a = []
        spectrum_b = []
        for k in range(self.bins):
            # bin 0 is its own partner; the Nyquist bin is never read
            mirror = z[0] if k == 0 else z[n - k]
            x_a, x_b = real_split(z[k], mirror)
            if self.check_bounds:
                for value in (x_a, x_b):
                    check(abs(value[0]) <= SPLIT_BOUND and abs(value[1]) <= SPLIT_BOUND,
                          f"real split bin {k} value {value} above {SPLIT_BOUND}")
            spectrum_a.append(x_a)
            spectrum_b.append(x_b)
        return spectrum_a, spectrum_b

    def spectra(self, codes):
        """Rotation-free spectra of the four telescopes, codes[t][j] for j = 0 to N-1."""
        x0, x1 = self.pair_spectra(codes[0], codes[1])
        x2, x3 = self.pair_spectra(codes[2], codes[3])
        return [x0, x1, x2, x3]

    def products(self, codes, slopes):
        """The 16 x N/2 product words of one frame, index 16*bin + word."""
        spectra = self.spectra(codes)
        words = []
        for k in range(self.bins):
            rotated = []
            for telescope in range(4):
                y = rotate(spectra[telescope][k], k, slopes[telescope])
                if self.check_bounds:
                    check(fits(y[0], 16) and fits(y[1], 16),
                          f"rotator output {y} overflows 16 bits")
                rotated.append(y)
            bin_words = product_words(rotated)
            if self.check_bounds:
                for word in bin_words:
                    check(abs(word) <= PRODUCT_BOUND,
                          f"product word {word} above {PRODUCT_BOUND}")
            words.extend(bin_words)
        return words


def saturate(value):
    if value > ACCUMULATOR_MAX:
        return ACCUMULATOR_MAX, True
    if value < ACCUMULATOR_MIN:
        return ACCUMULATOR_MIN, True
    return value, False


def accumulate(accumulator, products, clear):
    """One frame of read-modify-write; returns the new words and the saturation flag."""
    if clear:
        return list(products), False
    result = []
    saturated = False
    for old, product in zip(accumulator, products):
        value, hit = saturate(old + product)
        result.append(value)
        saturated = saturated or hit
    return result, saturated


def integrate(frame_products):
    """Accumulator words after a sequence of frames, the first written with clear."""
    accumulator = None
    saturated = False
    for index, products in enumerate(frame_products):
        accumulator, hit = accumulate(accumulator, products, index == 0)
        saturated = saturated or hit
    return accumulator, saturated
