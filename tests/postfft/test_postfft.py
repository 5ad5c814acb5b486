"""Post-FFT chain, corner turn to accumulator, against its bit-exact reference at both FFT sizes."""

import pathlib

import pytest

import run_postfft

BUILD = pathlib.Path(__file__).resolve().parents[2] / "build" / "postfft"


@pytest.mark.parametrize("points", [64, 32])
def test_postfft(points):
    checks = run_postfft.run(points, BUILD / f"verilator{points}", jobs=4, seed=1)
    assert checks.failed == 0 and checks.passed > 0
