"""Checks of the reference model against numpy and against its own identities."""

import filecmp
import os
import random
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import correlator_model as model  # noqa: E402
import device_model as device  # noqa: E402
import make_cases  # noqa: E402
from tables import hann, rotator  # noqa: E402

# Worst output error of the fixed-point FFT against the exact DFT, in output
# LSBs: twiddle rounding in two stages plus the final rounding.
FFT_TOLERANCE = 3.0


def windowed(codes_a, codes_b, points):
    window = hann(points)
    return [(model.window_sample(a, w), model.window_sample(b, w))
            for a, b, w in zip(codes_a, codes_b, window)]


def reference_bins(block, points):
    values = np.array([re + 1j * im for re, im in block])
    return np.fft.fft(values) / (1 << (model.log2(points) - 4))


def max_error(bins, reference):
    return max(max(abs(re - ref.real), abs(im - ref.imag))
               for (re, im), ref in zip(bins, reference))


def full_scale_tone(points, frequency, phase):
    """Codes of a full-scale cosine at a bin, from the rotator table."""
    codes = []
    for n in range(points):
        index = (frequency * n * 1024 // points + phase) % 1024
        cosine, _ = rotator(index)
        codes.append(min(255, max(0, 128 + ((128 * cosine) >> 14))))
    return codes


def worst_case_blocks(points):
    """Full-scale tones at every bin, alternating full scale, constants."""
    blocks = []
    for frequency in range(points):
        for phase in (0, 128, 256, 384):
            tone_a = full_scale_tone(points, frequency, phase)
            tone_b = full_scale_tone(points, frequency, phase + 256)
            blocks.append((tone_a, tone_b))
            blocks.append((tone_a, tone_a))
    alternating = [255 if n % 2 else 0 for n in range(points)]
    inverted = [0 if n % 2 else 255 for n in range(points)]
    blocks.append((alternating, inverted))
    blocks.append((alternating, alternating))
    for level in (0, 255, 128, 1):
        for other in (0, 255):
            blocks.append(([level] * points, [other] * points))
    return blocks


def sign_pattern_blocks(points):
    """For each stage output, the codes that maximize its linear part."""
    gains = linear_stage_gains(points)
    blocks = []
    for gain in gains:
        for row in gain:
            for weights_a, weights_b in ((row.real, -row.imag), (row.imag, row.real)):
                for sign in (1, -1):
                    codes_a = [255 if sign * w > 0 else 0 for w in weights_a]
                    codes_b = [255 if sign * w > 0 else 0 for w in weights_b]
                    blocks.append((codes_a, codes_b))
    return blocks


def linear_stage_gains(points):
    """The stage-pair pseudocode without rounding, as gain matrices per stage."""
    twiddles = [complex(c, s) / 16384 for c, s in model.twiddle(points)]
    values = np.eye(points, dtype=complex)
    gains = []
    size = points
    while size >= 4:
        quarter = size // 4
        for base in range(0, points, size):
            for k in range(quarter):
                i0, i1, i2, i3 = (base + k + quarter * m for m in range(4))
                a0, a1, a2, a3 = (values[i].copy() for i in (i0, i1, i2, i3))
                p0, p1, q0, q1 = a0 + a2, a1 + a3, a0 - a2, -1j * (a1 - a3)
                y = [p0 + p1, p0 - p1, q0 + q1, q0 - q1]
                if size > 4:
                    step = points // size
                    y[1] = y[1] * twiddles[2 * k * step]
                    y[2] = y[2] * twiddles[k * step]
                    y[3] = y[3] * twiddles[3 * k * step]
                for index, value in zip((i0, i1, i2, i3), y):
                    values[index] = value
        gains.append(values.copy())
        size //= 4
    if size == 2:
        for base in range(0, points, 2):
            a, b = values[base].copy(), values[base + 1].copy()
            values[base], values[base + 1] = a + b, a - b
        gains.append(values.copy())
    return gains


# FFT

@pytest.mark.parametrize('points', [64, 32])
def test_fft_matches_numpy(points):
    generator = random.Random(points)
    fft = model.Fft(points)
    worst = 0.0
    for _ in range(200):
        codes = [[generator.randint(0, 255) for _ in range(points)] for _ in range(2)]
        block = windowed(codes[0], codes[1], points)
        worst = max(worst, max_error(fft.bins(block), reference_bins(block, points)))
    assert worst <= FFT_TOLERANCE


@pytest.mark.parametrize('points', [64, 32])
def test_fft_order_is_bit_reversed(points):
    fft = model.Fft(points)
    codes = full_scale_tone(points, 3, 0)
    block = windowed(codes, [128] * points, points)
    positions = fft.transform(block)
    bits = model.log2(points)
    peak = max(range(points), key=lambda p: abs(positions[p][0]) + abs(positions[p][1]))
    assert model.bit_reverse(peak, bits) in (3, points - 3)


@pytest.mark.parametrize('points', [64, 32])
def test_fft_bounds_on_worst_case_inputs(points):
    fft = model.Fft(points)
    for codes_a, codes_b in worst_case_blocks(points) + sign_pattern_blocks(points):
        fft.transform(windowed(codes_a, codes_b, points))
    for stage, peak in enumerate(fft.peaks[:-1]):
        assert peak <= fft.stage_bounds[stage]
    assert fft.peaks[-1] <= fft.output_bound
    # the sign patterns come close to the stage-pair bound
    assert fft.peaks[0] > 0.99 * fft.stage_bounds[0]


def test_fft_bound_check_fires():
    fft = model.Fft(64)
    unwindowed = [(-2047, 2032)] * 64
    with pytest.raises(model.BoundError):
        fft.transform(unwindowed)


def test_fft_rejects_input_wider_than_12_bits():
    with pytest.raises(model.BoundError):
        model.Fft(64).transform([(2048, 0)] + [(0, 0)] * 63)


# Window

def test_window_extremes():
    window = hann(64)
    assert window[0] == 0 and window[32] == 4095
    assert model.window_sample(0, 4095) == -2047
    assert model.window_sample(255, 4095) == 2032
    assert model.window_sample(128, 4095) == 0


# Real split and corner-turn pairing

def split_against_separate_transforms(path, codes_a, codes_b, tolerance):
    spectrum_a, spectrum_b = path.pair_spectra(codes_a, codes_b)
    for codes, spectrum in ((codes_a, spectrum_a), (codes_b, spectrum_b)):
        alone = path.fft.bins(path.pack(codes, [128] * path.points))
        for k in range(path.bins):
            assert abs(spectrum[k][0] - alone[k][0]) <= tolerance, (k, spectrum[k], alone[k])
            assert abs(spectrum[k][1] - alone[k][1]) <= tolerance, (k, spectrum[k], alone[k])


def test_real_only_pair_gives_the_telescope_fft():
    generator = random.Random(5)
    path = model.FramePath()
    for _ in range(50):
        codes = [generator.randint(0, 255) for _ in range(64)]
        spectrum_a, spectrum_b = path.pair_spectra(codes, [128] * 64)
        alone = path.fft.bins(path.pack(codes, [128] * 64))
        for k in range(32):
            assert abs(spectrum_a[k][0] - alone[k][0]) <= 1
            assert abs(spectrum_a[k][1] - alone[k][1]) <= 1
            assert abs(spectrum_b[k][0]) <= 1 and abs(spectrum_b[k][1]) <= 1
        reference = reference_bins(path.pack(codes, [128] * 64), 64)
        assert max_error(spectrum_a, reference[:32]) <= FFT_TOLERANCE


def test_imaginary_only_pair_gives_the_telescope_fft():
    generator = random.Random(6)
    path = model.FramePath()
    for _ in range(50):
        codes = [generator.randint(0, 255) for _ in range(64)]
        spectrum_a, spectrum_b = path.pair_spectra([128] * 64, codes)
        alone = path.fft.bins(path.pack(codes, [128] * 64))
        for k in range(32):
            assert abs(spectrum_b[k][0] - alone[k][0]) <= 1
            assert abs(spectrum_b[k][1] - alone[k][1]) <= 1


def test_two_telescopes_split_apart():
    generator = random.Random(7)
    path = model.FramePath()
    for _ in range(50):
        codes_a = [generator.randint(0, 255) for _ in range(64)]
        codes_b = [generator.randint(0, 255) for _ in range(64)]
        split_against_separate_transforms(path, codes_a, codes_b, 2)


def test_bin_zero_is_its_own_partner():
    # Nyquist tone on the real input and a constant on the imaginary one
    path = model.FramePath()
    nyquist = [255 if n % 2 else 0 for n in range(64)]
    split_against_separate_transforms(path, nyquist, [200] * 64, 2)
    spectrum_a, spectrum_b = path.pair_spectra(nyquist, [200] * 64)
    assert spectrum_a[0][1] == 0 and spectrum_b[0][1] == 0


class NyquistPartnerPath(model.FramePath):
    """Bin 0 paired with the Nyquist bin, as the first plan had it."""

    def pair_spectra(self, codes_a, codes_b):
        z = self.fft.bins(self.pack(codes_a, codes_b))
        pairs = [model.real_split(z[k], z[self.points // 2] if k == 0 else z[self.points - k])
                 for k in range(self.bins)]
        return [a for a, _ in pairs], [b for _, b in pairs]


def test_nyquist_pairing_is_caught():
    nyquist = [255 if n % 2 else 0 for n in range(64)]
    with pytest.raises(AssertionError):
        split_against_separate_transforms(NyquistPartnerPath(), nyquist, [200] * 64, 2)


def test_split_and_products_stay_in_bounds():
    path = model.FramePath()
    for codes_a, codes_b in worst_case_blocks(64):
        path.products([codes_a, codes_b, codes_b, codes_a], [0, 16384, 32768, 1000])


# Rotator, products and accumulation

def test_rotation_by_a_quarter_turn():
    # index 256 is +90 degrees: (re, im) -> (-im, re)
    slope = 256 << 6
    assert model.rotation_index(1, slope) == 256
    assert model.rotate((1000, -300), 1, slope) == (300, 1000)
    assert model.rotate((1000, -300), 0, slope) == (1000, -300)
    assert model.rotation_index(3, 0xFFFF) == ((3 * 0xFFFF) & 0xFFFF) >> 6


def test_rotation_cancels_a_sample_delay():
    # a one-sample delay of a tone at bin 5 is removed by slope 1024
    path = model.FramePath()
    codes = full_scale_tone(128, 10, 0)
    plain = path.spectra([codes[1:65], codes[0:64], [128] * 64, [128] * 64])
    early, late = plain[0][5], model.rotate(plain[1][5], 5, 1024)
    assert abs(early[0]) > 7000
    assert abs(early[0] - late[0]) <= 2 and abs(early[1] - late[1]) <= 2


def test_product_words():
    spectra = [(3, 4), (1, -2), (0, 16), (-5, 0)]
    words = model.product_words(spectra)
    assert words[:4] == [(9 + 16 + 128) >> 8, (1 + 4 + 128) >> 8,
                         (256 + 128) >> 8, (25 + 128) >> 8]
    big = [(16000, -12000), (-9000, 15000), (100, 200), (16384, 0)]
    words = model.product_words(big)
    for word, (i, j) in zip(range(4, 16, 2), model.BASELINES):
        re_i, im_i = big[i]
        re_j, im_j = big[j]
        assert words[word] == (re_i * re_j + im_i * im_j + 128) >> 8
        assert words[word + 1] == (im_i * re_j - re_i * im_j + 128) >> 8


def test_accumulator_saturates_and_clears():
    top = model.ACCUMULATOR_MAX
    words, saturated = model.integrate([[top - 5, -top], [10, -10], [-3, 2]])
    assert words == [top - 3, -top - 1 + 2] and saturated
    words, saturated = model.integrate([[7, 8]])
    assert words == [7, 8] and not saturated
    words, _ = model.accumulate([top, 0], [1, 1], clear=True)
    assert words == [1, 1]


# Device behaviour

def quiet_stream(length):
    return [(0xF, 0x80808080)] * length


def basic_script(length, delays=(0, 0, 0, 0), frames=4):
    script = make_cases.Script()
    make_cases.start_of_run(script, delays, (0, 0, 0, 0), frames)
    script.enable(make_cases.at(1, 16), True)
    script.tick(make_cases.at(2, 16))
    script.end(length - 1)
    return sorted(script.events, key=lambda event: event.time)


def test_first_integration_starts_at_hop_32():
    outcome = device.simulate(quiet_stream(1500), basic_script(1500, (1023,) * 4))
    assert [hop for hop, _ in outcome.completions] == [32, 36]


def test_tick_arms_for_the_next_clean_frame():
    events = basic_script(1800)
    events = [event for event in events if event.opcode != device.TICK]
    events.append(device.Event(make_cases.at(40, 16), device.TICK))
    events.sort(key=lambda event: event.time)
    outcome = device.simulate(quiet_stream(1800), events)
    assert [hop for hop, _ in outcome.completions][0] == 39


def test_core_reset_refills_from_the_release():
    length = 3300
    events = basic_script(length)
    # released at hop 41 + 8, which kills the second integration in flight
    events += [device.Event(make_cases.at(41, 0), device.RESET_CORE, 0, 8),
               device.Event(make_cases.at(45, 4), device.COMMIT, device.COMMIT_REGISTER, 1),
               device.Event(make_cases.at(46, 16), device.TICK)]
    events.sort(key=lambda event: event.time)
    outcome = device.simulate(quiet_stream(length), events)
    assert [hop for hop, _ in outcome.completions][:2] == [32, 41 + 33]


def test_commits_two_hops_apart():
    length = 400
    events = basic_script(length)
    events.append(device.Event(make_cases.at(2, 4), device.COMMIT, device.COMMIT_REGISTER, 1))
    events.append(device.Event(make_cases.at(2, 20), device.COMMIT, device.COMMIT_REGISTER, 1))
    events.sort(key=lambda event: event.time)
    outcome = device.Device(quiet_stream(length), events, device.Latencies()).run()
    generations = {number: hop.generation for (_, number), hop in outcome.hops.items()}
    assert [generations[h] for h in range(7)] == [0, 0, 1, 1, 2, 2, 3]
    assert outcome.commits_waited == 1


def test_tick_at_a_frame_start_is_ambiguous():
    events = basic_script(1400)
    events = [event for event in events if event.opcode != device.TICK]
    events.append(device.Event(make_cases.at(33, 1), device.TICK))
    events.sort(key=lambda event: event.time)
    with pytest.raises(device.AmbiguousRun):
        device.simulate(quiet_stream(1400), events)


def test_unfilled_read_is_refused():
    stream = quiet_stream(200)
    frame = device.Frame(2, 0, 0, 0, True, 0, ((100,) * 4, (100,) * 4), (0,) * 4)
    with pytest.raises(AssertionError):
        device.FrameSource(stream).products(frame)


# Committed cases

def test_committed_cases_are_current(tmp_path):
    committed = os.path.join(ROOT, 'tests', 'cases')
    assert os.path.isdir(committed), "tests/cases is missing"
    argv = sys.argv
    sys.argv = ['make_cases.py', '--output', str(tmp_path)]
    try:
        assert make_cases.main() == 0
    finally:
        sys.argv = argv
    comparison = filecmp.dircmp(str(tmp_path), committed)
    assert sorted(comparison.left_list) == sorted(comparison.right_list)
    for run in comparison.common_dirs:
        folder = comparison.subdirs[run]
        assert not folder.left_only and not folder.right_only, run
        _, mismatch, errors = filecmp.cmpfiles(os.path.join(str(tmp_path), run),
                                               os.path.join(committed, run),
                                               folder.common_files, shallow=False)
        assert not mismatch and not errors, (run, mismatch, errors)
