"""Bit-exact reference of the corner turn, real split, rotator, cross-multiplier and accumulator."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import tables  # noqa: E402

WORDS_PER_BIN = 16
ACCUMULATOR_MAX = 2 ** 31 - 1
ACCUMULATOR_MIN = -2 ** 31

# (first, second) telescopes of the baselines, in word order 4 to 15
BASELINES = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def real_split(word, mirror):
    """Spectra (X_A, X_B) of one pair from Z[k] and Z[N-k], each a (re, im) tuple."""
    a, b = word
    c, d = mirror
    first = (wrap((a + c + 1) >> 1, 16), wrap((b - d + 1) >> 1, 16))
    second = (wrap((b + d + 1) >> 1, 16), wrap((c - a + 1) >> 1, 16))
    return first, second


def rotate(spectrum, slope, k):
    re, im = spectrum
    index = ((k * slope) & 0xFFFF) >> 6
    c, s = tables.rotator(index)
    return (wrap((re * c - im * s + 8192) >> 14, 16),
            wrap((re * s + im * c + 8192) >> 14, 16))


def product_words(spectra):
    """The 16 product words of one bin from the four rotated spectra."""
    words = [(re * re + im * im + 128) >> 8 for re, im in spectra]
    for i, j in BASELINES:
        re_i, im_i = spectra[i]
        re_j, im_j = spectra[j]
        words.append((re_i * re_j + im_i * im_j + 128) >> 8)
        words.append((im_i * re_j - re_i * im_j + 128) >> 8)
    return words


def frame_products(words, slopes, points):
    """Product words of one frame, 16 per bin for bins 0 to N/2-1.

    words[pair][bin] is the FFT output (re, im) of pair (0,1) or (2,3) at bins 0 to N-1.
    """
    result = []
    for k in range(points // 2):
        spectra = []
        for pair in range(2):
            word = words[pair][k]
            mirror = word if k == 0 else words[pair][points - k]
            spectra.extend(real_split(word, mirror))
        rotated = [rotate(spectra[t], slopes[t], k) for t in range(4)]
        result.extend(product_words(rotated))
    return result


def accumulate(memory, products, clear):
    """Add one frame into one half; return True if any word saturated."""
    saturated = False
    for index, value in enumerate(products):
        if clear:
            memory[index] = value
            continue
        assert memory[index] is not None, "accumulation into a half that was never cleared"
        total = memory[index] + value
        if total > ACCUMULATOR_MAX or total < ACCUMULATOR_MIN:
            saturated = True
            total = ACCUMULATOR_MAX if total > 0 else ACCUMULATOR_MIN
        memory[index] = total
    return saturated
