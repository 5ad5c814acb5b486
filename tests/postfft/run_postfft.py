#!/usr/bin/env python3
"""Run the post-FFT testbench in Verilator and check it against postfft_reference.py."""

import argparse
import pathlib
import random
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))

import postfft_reference as reference  # noqa: E402

SOURCES = [
    "rtl/correlator_pkg.sv",
    "rtl/kit/sky130/clock_gate.sv",
    "rtl/kit/sky130/sram_bank.sv",
    "rtl/product_sum.sv",
    "rtl/sine_rom.sv",
    "rtl/corner_turn.sv",
    "rtl/real_split.sv",
    "rtl/phase_rotator.sv",
    "rtl/cross_multiplier.sv",
    "rtl/accumulator.sv",
    "tests/postfft/sim/sky130_fd_sc_hd__sdlclkp_2.sv",
    "tests/postfft/sim/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
    "tests/postfft/tb_postfft.sv",
]

# Fixed latencies of this pipeline, in clk_core cycles
READ_LATENCY = 4          # host read issued to result_read_valid
LANDING_BASE = 26         # last FFT output of a frame to frame_landed, plus 5 per bin after bin 0
SLOPE_WRITE_OFFSET = 40   # slope write after the first output of the frame that uses it

# Stimulus row fields, least significant first
FIELDS = [
    ("last_row", 1), ("fft_valid", 1), ("position", 7), ("re", 16), ("im", 16),
    ("tag_push", 1), ("tag", 22), ("slope_write", 1), ("slope_generation", 2),
    ("slope_data", 64), ("read_request", 1), ("read_index", 9), ("clear_counters", 1),
]
ROW_BITS = sum(width for _, width in FIELDS)


def bit_reverse(value, bits):
    return int(format(value, f"0{bits}b")[::-1], 2)


def pack_tag(generation, accumulate, clear, last, half, first_hop):
    return (generation << 20) | (accumulate << 19) | (clear << 18) | (last << 17) | (half << 16) | first_hop


class Scenario:
    """Cycle-by-cycle stimulus with the frames and integrations it carries."""

    def __init__(self, points, seed):
        self.points = points
        self.bits = points.bit_length() - 1
        self.rng = random.Random(seed)
        self.rows = []
        self.frames = []
        self.slope_table = [[0] * 4 for _ in range(4)]
        self.clear_rows = []
        self.hop = 0

    def row(self):
        self.rows.append({})
        return self.rows[-1]

    def idle(self, cycles):
        for _ in range(cycles):
            self.row()

    def random_words(self, nyquist=(16383, -16384)):
        words = [[(self.rng.randint(-16384, 16383), self.rng.randint(-16384, 16383))
                  for _ in range(self.points)] for _ in range(2)]
        for pair in range(2):
            words[pair][self.points // 2] = nyquist
        return words

    def frame(self, words, generation, slopes, accumulate=1, clear=0, last=0, half=0, gaps=0):
        """Append one frame of FFT output, two blocks in bit-reversed position order."""
        first_row = len(self.rows)
        tag = pack_tag(generation, accumulate, clear, last, half, self.hop)
        self.hop = (self.hop + 1) & 0xFFFF
        if slopes != self.slope_table[generation]:
            previous = self.frames[-1] if self.frames else None
            assert previous is None or not previous["accumulate"] or previous["generation"] != generation, \
                "a slope entry may not change under the frame before"
            self.slope_table[generation] = list(slopes)
            write_row = first_row + SLOPE_WRITE_OFFSET
        else:
            write_row = None
        cycle = 0
        for block in range(2):
            for position in range(self.points):
                while cycle % 5 == 4 or (gaps and self.rng.random() < gaps):
                    self.row()
                    cycle += 1
                entry = self.row()
                cycle += 1
                re, im = words[block][bit_reverse(position, self.bits)]
                entry.update(fft_valid=1, position=position, re=re & 0xFFFF, im=im & 0xFFFF)
        while cycle % 5 != 0:
            self.row()
            cycle += 1
        self.rows[first_row].update(tag_push=1, tag=tag)
        if write_row is not None:
            data = sum((slope & 0xFFFF) << (16 * t) for t, slope in enumerate(slopes))
            self.rows[write_row].update(slope_write=1, slope_generation=generation, slope_data=data)
        last_output = max(i for i in range(first_row, len(self.rows)) if self.rows[i].get("fft_valid"))
        self.frames.append(dict(words=words, generation=generation, slopes=list(slopes), tag=tag,
                                accumulate=accumulate, clear=clear, last=last, half=half,
                                landing=last_output + LANDING_BASE + 5 * (self.points // 2 - 1)))

    def reads(self, indices, start_row, spacing):
        """Queue host reads from start_row on, one every spacing cycles."""
        for n, index in enumerate(indices):
            position = start_row + n * spacing
            while position >= len(self.rows):
                self.row()
            self.rows[position].update(read_request=1, read_index=index)
        return start_row + len(indices) * spacing

    def clear_counters(self, row):
        self.rows[row]["clear_counters"] = 1
        self.clear_rows.append(row)

    def integration(self, frames, half, generations, slopes_of, words_of):
        for n in range(frames):
            generation = generations[n % len(generations)]
            self.frame(words_of(n), generation, slopes_of(generation, n), clear=int(n == 0),
                       last=int(n == frames - 1), half=half)

    def write(self, path):
        self.rows[-1]["last_row"] = 1
        with open(path, "w") as output:
            for entry in self.rows:
                value = 0
                shift = 0
                for name, width in FIELDS:
                    value |= (entry.get(name, 0) & ((1 << width) - 1)) << shift
                    shift += width
                output.write(f"{value:0{(ROW_BITS + 3) // 4}x}\n")


def random_slopes(rng):
    return [rng.randrange(65536) for _ in range(4)]


def saturating_words(points):
    """A frame whose telescope 0 and 2 spectra are near full scale and opposite."""
    words = [[(0, 0)] * points for _ in range(2)]
    for k in range(1, points // 2):
        words[0][k] = (16383, 16383)
        words[0][points - k] = (16383, -16384)
        words[1][k] = (-16383, -16383)
        words[1][points - k] = (-16383, 16384)
    words[0][0] = (16383, 0)
    words[1][0] = (-16383, 0)
    words[0][points // 2] = (16383, 16383)
    words[1][points // 2] = (-16384, 16383)
    return words


def build_scenario(points, seed):
    """Frames, slope writes and host reads of one run."""
    scenario = Scenario(points, seed)
    rng = scenario.rng
    bins = points // 2
    words_per_half = 16 * bins
    slope_sets = {}

    def slopes_changing(generation, n):
        key = (generation, n // 5)
        if key not in slope_sets:
            slope_sets[key] = random_slopes(rng)
        return slope_sets[key]

    # A frame that is not accumulated, then a short integration into half 0
    scenario.frame(scenario.random_words(), 0, [0, 0, 0, 0], accumulate=0)
    slopes_first = random_slopes(rng)
    scenario.integration(3, 0, [0], lambda g, n: slopes_first, lambda n: scenario.random_words())

    # Half 1, generation and slopes changing between frames, with a discarded frame,
    # an idle gap and irregular output pacing; the host reads all of half 0 meanwhile
    readout_start = scenario.frames[-1]["landing"] + 20
    frames = 36
    for n in range(frames):
        generation = [1, 1, 2, 3, 0][n % 5]
        if n == 20:
            scenario.frame(scenario.random_words(), generation, slopes_changing(generation, n), accumulate=0)
            continue
        if n == 25:
            scenario.idle(37)
        scenario.frame(scenario.random_words(), generation, slopes_changing(generation, n),
                       clear=int(n == 0), last=int(n == frames - 1), half=1,
                       gaps=0.1 if n == 30 else 0)
    scenario.reads(range(words_per_half), readout_start, 10)

    # Saturation: long integration of near full-scale frames into half 0, with a
    # readout of half 1 and the counters cleared in the next integration
    saturating = points == 64
    if saturating:
        readout_start = scenario.frames[-1]["landing"] + 3
        heavy = saturating_words(points)
        slopes_heavy = [0x1234, 0x0777, 0x1234, 0x4321]
        generation_heavy = 2
        scenario.integration(1030, 0, [generation_heavy], lambda g, n: slopes_heavy, lambda n: heavy)
        scenario.reads(range(words_per_half), readout_start, 10)
        half_next = 1
    else:
        half_next = 0

    # Back-to-back integration with a full readout of the previous one
    readout_start = scenario.frames[-1]["landing"] + 1
    frames = 34
    scenario.integration(frames, half_next, [3, 0, 1],
                         lambda g, n: slopes_changing(g, 1000 + n), lambda n: scenario.random_words())
    scenario.reads(range(words_per_half), readout_start, 10)
    if saturating:
        scenario.clear_counters(readout_start + 2000)

    # Idle readout after the last landing
    landing = scenario.frames[-1]["landing"]
    while len(scenario.rows) <= landing + 30:
        scenario.row()
    sample = rng.sample(range(words_per_half), 64)
    scenario.reads(sample, landing + 30, 7)
    scenario.idle(50)
    return scenario


def expected_results(scenario):
    """Snapshots of every completed integration and the first saturating frame."""
    size = 16 * (scenario.points // 2)
    memory = {0: [None] * size, 1: [None] * size}
    cache = {}
    completions = []
    landings = []
    first_saturating = None
    for index, frame in enumerate(scenario.frames):
        if not frame["accumulate"]:
            continue
        key = (id(frame["words"]), tuple(frame["slopes"]))
        if key not in cache:
            cache[key] = reference.frame_products(frame["words"], frame["slopes"], scenario.points)
        saturated = reference.accumulate(memory[frame["half"]], cache[key], frame["clear"])
        if saturated and first_saturating is None:
            first_saturating = index
        landings.append((frame["landing"], frame["tag"]))
        if frame["last"]:
            completions.append((frame["landing"], frame["half"], list(memory[frame["half"]])))
    return completions, landings, first_saturating


def parse_log(path):
    events = {key: [] for key in "LHRQSE"}
    with open(path) as log:
        for line in log:
            fields = line.split()
            events[fields[0]].append(fields[1:])
    return events


def signed32(text):
    value = int(text, 16)
    return value - (1 << 32) if value >> 31 else value


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL: {message}")


def check_run(scenario, events):
    checks = Checks()
    completions, landings, first_saturating = expected_results(scenario)

    # Landings: one per accumulated frame, in order, at the pipeline's fixed latency
    landed = [(int(cycle), int(tag, 16)) for cycle, tag in events["L"]]
    checks.check(len(landed) == len(landings),
                 f"{len(landed)} frames landed, {len(landings)} expected")
    for (cycle, tag), (expected_cycle, expected_tag) in zip(landed, landings):
        if tag != expected_tag or cycle != expected_cycle:
            checks.check(False, f"landing of tag {expected_tag:06x} at {expected_cycle}: "
                                f"got tag {tag:06x} at {cycle}")
            break
    else:
        checks.check(True, "")

    # Host reads: each sees the integration last completed before it was issued
    requests = len(events["Q"])
    checks.check(len(events["R"]) == requests, f"{requests} reads requested, {len(events['R'])} returned")
    mismatches = 0
    unchecked = 0
    swap_reads = 0
    for cycle, index, data in events["R"]:
        issue = int(cycle) - READ_LATENCY
        done = [c for c in completions if c[0] <= issue - 1]
        if not done:
            unchecked += 1
            continue
        landing, _, words = done[-1]
        if issue == landing + 1:
            swap_reads += 1
        if signed32(data) != words[int(index)]:
            mismatches += 1
            if mismatches <= 10:
                print(f"  read of word {index} at {cycle}: got {signed32(data)}, expected {words[int(index)]}")
    checks.check(mismatches == 0, f"{mismatches} of {len(events['R'])} reads differ from the reference")
    checks.check(unchecked == 0, f"{unchecked} reads before the first completion")
    checks.check(swap_reads > 0, "no read was issued in the cycle after a landing")

    # Saturation sticky bit
    changes = [(int(cycle), int(value)) for cycle, value in events["S"]]
    if first_saturating is None:
        checks.check(not changes, f"saturation reported with none expected: {changes}")
    else:
        frame = scenario.frames[first_saturating]
        previous = [f["landing"] for f in scenario.frames[:first_saturating] if f["accumulate"]]
        rises = [cycle for cycle, value in changes if value == 1]
        checks.check(bool(rises) and previous[-1] < rises[0] <= frame["landing"],
                     f"saturation should rise in frame {first_saturating} "
                     f"({previous[-1]} to {frame['landing']}), changes {changes}")
        falls = [cycle for cycle, value in changes if value == 0]
        expected_falls = [row + 1 for row in scenario.clear_rows]
        checks.check(falls == expected_falls, f"saturation cleared at {falls}, expected {expected_falls}")
        saturated_words = sum(1 for _, _, words in completions for w in words
                              if w in (reference.ACCUMULATOR_MAX, reference.ACCUMULATOR_MIN))
        checks.check(saturated_words > 0, "no saturated word in any readout")

    checks.check(len(events["E"]) == 1, "the run did not finish")
    return checks


def check_against_model(scenario, checks, count=8):
    """Compare this reference with the stage functions of the project's model on some frames."""
    try:
        import correlator_model as model
    except ImportError as error:
        checks.check(False, f"model/correlator_model.py cannot be imported: {error}")
        return
    points = scenario.points
    accumulated = [frame for frame in scenario.frames if frame["accumulate"]]
    chosen = accumulated[:count] + accumulated[-count:]
    differing = 0
    for frame in chosen:
        words = frame["words"]
        expected = reference.frame_products(words, frame["slopes"], points)
        modelled = []
        for k in range(points // 2):
            spectra = []
            for pair in range(2):
                mirror = words[pair][0] if k == 0 else words[pair][points - k]
                spectra.extend(model.real_split(words[pair][k], mirror))
            rotated = [model.rotate(spectra[t], k, frame["slopes"][t]) for t in range(4)]
            modelled.extend(model.product_words(rotated))
        differing += int(modelled != expected)
    checks.check(differing == 0, f"{differing} of {len(chosen)} frames differ between this reference and the model")


def build(points, work, jobs, simulator, seed):
    if simulator == "icarus":
        binary = work / "tb_postfft.vvp"
        command = ["iverilog", "-g2012", f"-Ptb_postfft.FFT_POINTS={points}", "-s", "tb_postfft",
                   "-o", str(binary)] + [str(ROOT / source) for source in SOURCES]
        result = subprocess.run(command, cwd=work, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout[-4000:], result.stderr[-4000:])
            raise SystemExit(f"iverilog build failed for FFT_POINTS={points}")
        return ["vvp", "-n", str(binary)]
    command = [
        "verilator", "--binary", "--timing", "--assert", "--x-initial", "unique", "-j", str(jobs),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "--top-module", "tb_postfft", f"-GFFT_POINTS={points}",
        "--Mdir", str(work / "obj"), "-o", "tb_postfft",
    ] + [str(ROOT / source) for source in SOURCES]
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit(f"verilator build failed for FFT_POINTS={points}")
    # Registers without reset start from a random state
    return [str(work / "obj" / "tb_postfft"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]


def run(points, work, jobs, seed, simulator="verilator"):
    work.mkdir(parents=True, exist_ok=True)
    scenario = build_scenario(points, seed)
    stimulus = work / "stimulus.hex"
    log = work / "postfft.log"
    scenario.write(stimulus)
    simulation = build(points, work, jobs, simulator, seed)
    if log.exists():
        log.unlink()
    result = subprocess.run(simulation + [f"+stimulus={stimulus}", f"+log={log}"],
                            cwd=work, capture_output=True, text=True)
    if result.returncode != 0 or not log.exists():
        print(result.stdout[-4000:], result.stderr[-4000:])
        checks = Checks()
        checks.check(False, f"simulation failed for FFT_POINTS={points}")
        return checks
    events = parse_log(log)
    checks = check_run(scenario, events)
    check_against_model(scenario, checks)
    frames = sum(1 for f in scenario.frames if f["accumulate"])
    print(f"FFT_POINTS={points}, {simulator}: {len(scenario.rows)} cycles, {frames} accumulated frames, "
          f"{len(events['R'])} host reads, {checks.passed} checks passed, {checks.failed} failed")
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--points", type=int, nargs="*", default=[64, 32])
    parser.add_argument("--work", default=str(ROOT / "build" / "postfft"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="icarus runs the same bench with four-state values")
    args = parser.parse_args()
    tool = "iverilog" if args.simulator == "icarus" else "verilator"
    if shutil.which(tool) is None:
        raise SystemExit(f"{tool} not found")
    passed = 0
    failed = 0
    for points in args.points:
        work = pathlib.Path(args.work) / f"{args.simulator}{points}"
        checks = run(points, work, args.jobs, args.seed, args.simulator)
        passed += checks.passed
        failed += checks.failed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
