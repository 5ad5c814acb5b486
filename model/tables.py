"""Coefficient tables of the correlator, exactly as the specification defines them."""

import math


def round_half_up(value):
    return math.floor(value + 0.5)


def hann(points):
    """12-bit periodic Hann window, w[j] for j = 0 to points-1."""
    return [round_half_up(4095 * 0.5 * (1 - math.cos(2 * math.pi * j / points)))
            for j in range(points)]


def twiddle(points):
    """FFT twiddle W_N^m = c + j*s in Q2.14, for m = 0 to points-1."""
    table = []
    for m in range(points):
        angle = 2 * math.pi * m / points
        table.append((round_half_up(16384 * math.cos(angle)),
                      round_half_up(-16384 * math.sin(angle))))
    return table


def rotator(index):
    """Phase rotator coefficients (c, s) for a 10-bit rotation index."""
    angle = 2 * math.pi * index / 1024
    return (round_half_up(16384 * math.cos(angle)),
            round_half_up(16384 * math.sin(angle)))


def rotator_quarter():
    """Quarter-wave sine, 257 entries, from which the full table follows by symmetry."""
    return [round_half_up(16384 * math.sin(2 * math.pi * i / 1024)) for i in range(257)]
