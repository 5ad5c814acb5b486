#!/usr/bin/env python3
"""Write the stimulus and expected outputs of the FFT unit testbench."""

import argparse
import math
import pathlib
import random

import fft_reference as reference

# A block's outputs are complete once the next block and the pipeline have
# been presented, and the pipeline is shorter than one block.
FLUSH_BLOCKS = 2


def tone(points, k, polarity):
    """Codes whose packed sample turns with bin k, at the extremes of the range."""
    high, low = (255, 0) if polarity > 0 else (0, 255)
    codes_a = [high if math.cos(2 * math.pi * j * k / points) >= 0 else low for j in range(points)]
    codes_b = [high if math.sin(2 * math.pi * j * k / points) >= 0 else low for j in range(points)]
    return codes_a, codes_b


def worst_cases(points):
    """Full-scale blocks that reach the width bounds of the specification."""
    cases = []
    for code in (0, 255):
        cases.append(([code] * points, [code] * points))
        cases.append(([code] * points, [128] * points))
        cases.append(([128] * points, [code] * points))
    nyquist = [0 if j % 2 else 255 for j in range(points)]
    cases.append((nyquist, nyquist))
    cases.append((nyquist, [255 - c for c in nyquist]))
    for k in sorted({1, 2, 3, points // 8, points // 4 - 1, points // 4, points // 2 - 1, points // 2,
                     points // 2 + 1, 3 * points // 4, points - 1}):
        for polarity in (1, -1):
            cases.append(tone(points, k, polarity))
    return cases


def random_block(rng, points):
    kind = rng.choice(("uniform", "uniform", "extreme", "small"))
    if kind == "uniform":
        draw = lambda: rng.randrange(256)
    elif kind == "extreme":
        draw = lambda: rng.choice((0, 255))
    else:
        draw = lambda: rng.randrange(120, 137)
    return [draw() for _ in range(points)], [draw() for _ in range(points)]


class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.four_of_five = 0

    def idle(self, count, reset=False):
        for _ in range(count):
            valid = self.rng.randrange(2) if reset else 0
            self.cycles.append((0 if reset else 1, valid,
                                self.rng.randrange(4096), self.rng.randrange(4096)))

    def sample(self, value, pattern):
        if pattern == "four_of_five":
            if self.four_of_five == 4:
                self.idle(1)
                self.four_of_five = 0
            self.four_of_five += 1
        elif pattern == "random":
            roll = self.rng.random()
            if roll < 0.03:
                self.idle(self.rng.randrange(10, 60))
            elif roll < 0.35:
                self.idle(self.rng.randrange(1, 4))
        re, im = value
        self.cycles.append((1, 1, re & 0xFFF, im & 0xFFF))


def build(points, seed, directory):
    rng = random.Random(seed)
    stimulus = Stimulus(rng)
    expected = []
    segments = []
    patterns = ("continuous", "four_of_five", "random")

    # Epoch 0 ends in a reset in the middle of a block, epoch 1 at the end of the run
    epochs = [worst_cases(points) + [random_block(rng, points) for _ in range(40)],
              [random_block(rng, points) for _ in range(40)] + worst_cases(points)]
    rng.shuffle(epochs[0])
    for index, blocks in enumerate(epochs):
        stimulus.idle(rng.randrange(1, 5), reset=True)
        stimulus.idle(rng.randrange(0, 3))
        start = len(expected)
        pattern = "continuous"
        for number, (codes_a, codes_b) in enumerate(blocks):
            if number % 3 == 0:
                pattern = patterns[(number // 3) % 3] if number < 9 else rng.choice(patterns)
            block = reference.window(codes_a, codes_b)
            for position, value in enumerate(reference.transform(block)):
                expected.append((position, value))
            for value in block:
                stimulus.sample(value, pattern)
        if index == 0:
            codes_a, codes_b = random_block(rng, points)
            partial = reference.window(codes_a, codes_b)[:rng.randrange(1, points)]
            for value in partial:
                stimulus.sample(value, "random")
        segments.append((start, (len(blocks) - FLUSH_BLOCKS) * points, len(blocks) * points))

    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "stimulus.txt", "w") as file:
        file.write(f"{len(stimulus.cycles)}\n")
        for reset_n, valid, re, im in stimulus.cycles:
            file.write(f"{reset_n} {valid} {re:03x} {im:03x}\n")
    with open(directory / "expected.txt", "w") as file:
        file.write(f"{len(expected)}\n")
        for position, (re, im) in expected:
            file.write(f"{position:x} {re & 0xFFFF:04x} {im & 0xFFFF:04x}\n")
    with open(directory / "segments.txt", "w") as file:
        file.write(f"{len(segments)}\n")
        for start, required, total in segments:
            file.write(f"{start:x} {required:x} {total:x}\n")
    print(f"FFT_POINTS {points}: {len(stimulus.cycles)} cycles, {len(expected)} expected outputs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--points", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()
    build(args.points, args.seed, args.output)


if __name__ == "__main__":
    main()
