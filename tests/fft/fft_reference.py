"""Bit-exact model of the FFT arithmetic, written from the specification (section FFT)."""

import math

INPUT_BITS = 12
OUTPUT_BITS = 16


def round_half_up(value):
    return math.floor(value + 0.5)


def hann(points):
    return [round_half_up(4095 * 0.5 * (1 - math.cos(2 * math.pi * j / points)))
            for j in range(points)]


def window(codes_a, codes_b):
    """Window two telescopes' 8-bit codes and pack them as one complex block."""
    coefficients = hann(len(codes_a))
    block = []
    for j, w in enumerate(coefficients):
        re = ((codes_a[j] - 128) * w + 128) >> 8
        im = ((codes_b[j] - 128) * w + 128) >> 8
        block.append((re, im))
    return block


def twiddle_factor(points, m):
    angle = 2 * math.pi * m / points
    return (round_half_up(16384 * math.cos(angle)),
            round_half_up(-16384 * math.sin(angle)))


def rotate(value, points, m):
    c, s = twiddle_factor(points, m)
    re, im = value
    return ((re * c - im * s + (1 << 13)) >> 14,
            (re * s + im * c + (1 << 13)) >> 14)


def check_width(values, width, where):
    limit = 1 << (width - 1)
    for re, im in values:
        if not (-limit <= re < limit and -limit <= im < limit):
            raise ValueError(f"{where}: ({re}, {im}) does not fit {width} bits")


def transform(block):
    """Output positions 0 to N-1 of one block, rounded to 16 bits."""
    points = len(block)
    stages = points.bit_length() - 1
    assert 1 << stages == points and stages >= 5
    v = list(block)
    width = INPUT_BITS
    check_width(v, width, "input")

    size = points
    while size >= 4:
        quarter = size // 4
        for base in range(0, points, size):
            for n in range(quarter):
                a0, a1, a2, a3 = (v[base + n + k * quarter] for k in range(4))
                p0 = (a0[0] + a2[0], a0[1] + a2[1])
                p1 = (a1[0] + a3[0], a1[1] + a3[1])
                q0 = (a0[0] - a2[0], a0[1] - a2[1])
                q1 = (a1[1] - a3[1], -(a1[0] - a3[0]))
                y0 = (p0[0] + p1[0], p0[1] + p1[1])
                y1 = (p0[0] - p1[0], p0[1] - p1[1])
                y2 = (q0[0] + q1[0], q0[1] + q1[1])
                y3 = (q0[0] - q1[0], q0[1] - q1[1])
                if size > 4:
                    y1 = rotate(y1, points, 2 * n * points // size)
                    y2 = rotate(y2, points, n * points // size)
                    y3 = rotate(y3, points, 3 * n * points // size)
                for k, y in enumerate((y0, y1, y2, y3)):
                    v[base + n + k * quarter] = y
        width += 2
        check_width(v, width, f"stage pair of size {size}")
        size //= 4

    if size == 2:
        for base in range(0, points, 2):
            a, b = v[base], v[base + 1]
            v[base] = (a[0] + b[0], a[1] + b[1])
            v[base + 1] = (a[0] - b[0], a[1] - b[1])
        width += 1
        check_width(v, width, "radix-2 stage")

    shift = stages - 4
    half = 1 << (shift - 1)
    result = [((re + half) >> shift, (im + half) >> shift) for re, im in v]
    check_width(result, OUTPUT_BITS, "output")
    return result


def bit_reverse(value, bits):
    return int(format(value, f"0{bits}b")[::-1], 2)
