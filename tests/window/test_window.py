#!/usr/bin/env python3
"""Unit test of the delay lines, the window and integration control against a cycle reference."""

import collections
import dataclasses
import fractions
import os
import pathlib
import random
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import tables  # noqa: E402

BUILD = ROOT / "build" / "window"
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM_MODEL = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v"
RTL = [
    "rtl/correlator_pkg.sv",
    "rtl/kit/sky130/clock_gate.sv",
    "rtl/kit/sky130/sram_delay_line.sv",
    "rtl/delay_line.sv",
    "rtl/hann_rom.sv",
    "rtl/window_buffer.sv",
    "rtl/window_multiplier.sv",
    "rtl/frame_scheduler.sv",
    "rtl/window.sv",
    "rtl/integration_control.sv",
]
BENCH = ["tests/window/cell_models.sv", "tests/window/window_tb.sv"]

# Latencies of the unit: a word popped in cycle p is in the window buffer
# from cycle p + 7, and frame cycle c of a frame that starts in cycle S reaches
# the FFT input in cycle S + c + 5.
POP_TO_BUFFER = 7
START_TO_SAMPLE = 5
DELAYS = {32: (130, 215), 64: (260, 430)}


@dataclasses.dataclass
class Word:
    samples: tuple
    blank: tuple
    first: bool
    hop: int
    overflow: bool

    def encode(self):
        value = 0
        for t in range(4):
            value |= self.samples[t] << (8 * t)
            value |= int(self.blank[t]) << (32 + t)
        value |= int(self.first) << 36
        value |= (self.hop & 0xFFFF) << 37
        value |= int(self.overflow) << 53
        return value


class Stimulus:
    def __init__(self, points, seed):
        self.points = points
        self.hop = points // 2
        self.random = random.Random(seed)
        self.events = []
        self.last_word = 0

    def add(self, cycle, kind, *values):
        self.events.append((cycle, len(self.events), kind, values))

    def stream(self, start, count, period, blank=None, drop=(), first_index=0):
        """Samples first_index.. arriving every period cycles; blank maps telescope to a range."""
        period = fractions.Fraction(period)
        dropped = False
        for n in range(count):
            index = first_index + n
            if index in drop:
                dropped = True
                continue
            samples = []
            flags = []
            for t in range(4):
                if blank and t in blank and index in blank[t]:
                    samples.append(128)
                    flags.append(True)
                else:
                    samples.append(self.random.randrange(256))
                    flags.append(False)
            word = Word(tuple(samples), tuple(flags), index % self.hop == 0,
                        index // self.hop, dropped)
            dropped = False
            cycle = start + int(n * period)
            self.add(cycle, "word", word.encode())
            self.last_word = max(self.last_word, cycle)
        return start + int(count * period)

    def config(self, cycle, delays=(0, 0, 0, 0), slopes=(0, 0, 0, 0), length=1, commit=True, clear=False):
        packed_delays = sum(d << (10 * t) for t, d in enumerate(delays))
        packed_slopes = sum(s << (16 * t) for t, s in enumerate(slopes))
        self.add(cycle, "config", int(commit) | (int(clear) << 1), packed_delays, packed_slopes, length)

    def tick(self, cycle):
        self.add(cycle, "tick")

    def enable(self, cycle, level):
        self.add(cycle, "enable", int(level))

    def dig_reset(self, cycle, duration):
        self.add(cycle, "dig_reset", 1)
        self.add(cycle + duration, "dig_reset", 0)

    def finish(self, margin=1200):
        self.end = self.last_word + margin
        self.add(self.end, "end")

    def write(self, path):
        lines = []
        for cycle, _, kind, values in sorted(self.events):
            padded = list(values) + [0] * (6 - len(values))
            lines.append(f"{cycle} {kind} " + " ".join(f"{v:x}" for v in padded))
        path.write_text("\n".join(lines) + "\n")

    def by_cycle(self):
        table = collections.defaultdict(list)
        for cycle, order, kind, values in sorted(self.events):
            table[cycle].append((kind, values))
        return table


def decode(value):
    return Word(tuple((value >> (8 * t)) & 0xFF for t in range(4)),
                tuple(bool((value >> (32 + t)) & 1) for t in range(4)),
                bool((value >> 36) & 1), (value >> 37) & 0xFFFF, bool((value >> 53) & 1))


def reference(stimulus):
    """Expected log of the bench for one stimulus.

    The rules are those of the specification, applied to words, hops and
    frames. The only implementation facts are the latencies above.
    """
    points = stimulus.points
    hop_words = points // 2
    frame_cycles = 5 * points // 2
    lag_limit = points // 8
    pop_delay, land_delay = DELAYS[points]
    hann = tables.hann(points)
    events = stimulus.by_cycle()
    end = stimulus.end
    expected = collections.defaultdict(list)

    # FIFO side, configuration and delays, cycle by cycle
    fifo = collections.deque()
    popped_last = False
    dig_reset = False
    dig_reset_seen = False
    presented = None
    pending = None
    switch_allowed = True
    last_switch = None
    generation = 0
    delays = (0, 0, 0, 0)
    fill = 0
    pops = []
    length_changes = [(0, 1)]
    restarts = set()
    clears = []
    ticks = set()
    enables = [(0, 0)]
    overflow_pops = []
    for cycle in range(1, end + 1):
        for kind, values in events.get(cycle, []):
            if kind == "word":
                fifo.append(decode(values[0]))
            elif kind == "dig_reset":
                dig_reset = bool(values[0])
                fifo.clear()
            elif kind == "config":
                presented = values
            elif kind == "tick":
                ticks.add(cycle + 1)
            elif kind == "enable":
                enables.append((cycle, values[0]))
        take = None
        if presented is not None:
            flags, packed_delays, packed_slopes, length = presented
            if not flags & 1 or pending is None:
                expected["taken"].append((cycle,))
                if flags & 2:
                    clears.append(cycle)
                if flags & 1:
                    take = (tuple((packed_delays >> (10 * t)) & 0x3FF for t in range(4)),
                            packed_slopes, length)
                presented = None
        pop = bool(fifo) and not popped_last and not dig_reset
        # In a digitizer reset a bundle applies two hop times after the previous change
        spaced = last_switch is None or cycle > last_switch + 5 * points
        if dig_reset and spaced and pending is not None:
            generation = (generation + 1) % 4
            delays, slopes, length = pending
            pending = None
            length_changes.append((cycle + 1, length))
            expected["slopes"].append((cycle + 1, generation, slopes))
            switch_allowed = False
            last_switch = cycle
        if pop:
            word = fifo.popleft()
            switch = word.first and switch_allowed and pending is not None
            if switch:
                last_switch = cycle
                generation = (generation + 1) % 4
                delays, slopes, length = pending
                pending = None
                length_changes.append((cycle + 1, length))
                expected["slopes"].append((cycle + 1, generation, slopes))
            if word.first:
                switch_allowed = not switch
            filled = fill == 1023 and not word.overflow
            if word.overflow:
                restarts.add(cycle + 1)
                overflow_pops.append(cycle)
                fill = 1
            else:
                fill = min(fill + 1, 1023)
            pops.append(dict(cycle=cycle, word=word, delays=delays, generation=generation, filled=filled))
            packed = sum(d << (10 * t) for t, d in enumerate(delays))
            expected["delays"].append((cycle + 1, packed))
        if dig_reset:
            fill = 0
            if not dig_reset_seen:
                restarts.add(cycle + 1)
        if take is not None:
            pending = take
        popped_last = pop
        dig_reset_seen = dig_reset

    def last_clear_before(cycle):
        return max([c for c in clears if c <= cycle], default=0)

    final_clear = max(clears, default=0)

    # Delayed words, each telescope read d samples back along the line
    values = []
    for k, pop in enumerate(pops):
        word = []
        for t in range(4):
            source = k - pop["delays"][t]
            word.append(pops[source]["word"].samples[t] if source >= 0 else None)
        values.append(word)

    # Hops in arrival order; a flagged word opens the next slot
    hops = []
    for k, pop in enumerate(pops):
        if not hops or pop["word"].first:
            hops.append(dict(first=pop["word"].first, hop=pop["word"].hop, generation=pop["generation"],
                             filled=pop["filled"], words=[], times=[]))
        current = hops[-1]
        if len(current["words"]) < hop_words:
            current["words"].append(values[k])
            current["times"].append(pop["cycle"] + POP_TO_BUFFER)
    for hop in hops:
        hop["complete"] = hop["first"] and len(hop["words"]) == hop_words

    # Scheduler. While the digitizer is in reset and no frame is ready, an
    # empty frame follows the last started one to push it out of the FFT.
    resets = []
    for cycle in sorted(events):
        for kind, values in events[cycle]:
            if kind == "dig_reset" and values[0]:
                resets.append([cycle, end + 1])
            elif kind == "dig_reset" and resets:
                resets[-1][1] = cycle

    def first_reset_cycle(low, high):
        for on, off in resets:
            cycle = max(on, low)
            if cycle < min(off, high):
                return cycle
        return None

    frames = []
    skips = []
    index = 0
    free = 1
    holding = False

    def flush(low, high):
        cycle = first_reset_cycle(low, min(high, end))
        if cycle is None:
            return None
        empty = dict(words=[])
        frames.append(dict(start=cycle + 1, first=empty, second=empty, clean=False, empty=True,
                           generation=frames[-1]["generation"], hop=frames[-1]["hop"], filled=False))
        return cycle + frame_cycles

    while index + 1 < len(hops):
        candidates = []
        if len(hops[index + 1]["times"]) == hop_words:
            candidates.append(hops[index + 1]["times"][-1])
        if index + 2 < len(hops):
            candidates.append(hops[index + 2]["times"][0])
        if not candidates:
            break
        if holding:
            flushed = flush(free, min(candidates))
            if flushed is not None:
                free = flushed
                holding = False
                continue
        decide = max(min(candidates), free)
        if decide >= end:
            break
        lag = 0
        if index + 2 < len(hops):
            lag = sum(1 for t in hops[index + 2]["times"] if t <= decide)
        exceeded = lag > lag_limit or (index + 3 < len(hops) and hops[index + 3]["times"][0] <= decide)
        if exceeded:
            skips.append(decide)
            free = decide + 1
        else:
            first, second = hops[index], hops[index + 1]
            clean = (first["complete"] and second["complete"] and first["filled"] and second["filled"]
                     and first["generation"] == second["generation"])
            frames.append(dict(start=decide + 1, first=first, second=second, clean=clean, empty=False,
                               generation=first["generation"], hop=first["hop"],
                               filled=first["filled"] and second["filled"]))
            free = decide + frame_cycles
            holding = True
        index += 1
    if holding:
        flush(free, end)
    frames = [f for f in frames if f["start"] + frame_cycles + START_TO_SAMPLE < end]

    for frame in frames:
        expected["frame"].append((frame["start"], int(frame["clean"]), frame["generation"], frame["hop"]))
        for pair in range(2):
            for j in range(points):
                hop = frame["first"] if j < hop_words else frame["second"]
                position = j % hop_words
                word = hop["words"][position] if position < len(hop["words"]) else [128] * 4
                cycle = frame["start"] + START_TO_SAMPLE + pair * frame_cycles // 2 + j + j // 4
                sample = []
                for t in (2 * pair, 2 * pair + 1):
                    s = word[t]
                    sample.append(None if s is None else ((s - 128) * hann[j] + 128) >> 8)
                expected["sample"].append((cycle, *sample))

    # Integration control
    def level(changes, cycle):
        return [v for c, v in changes if c <= cycle][-1]

    by_start = {f["start"]: f for f in frames}
    lands = {f["start"] + land_delay: f for f in frames}
    moments = sorted(set(by_start) | set(lands) | ticks | restarts | set(clears) | {c for c, _ in enables})
    armed = False
    integrating = False
    frame_index = 0
    length = 1
    start_hop = 0
    current_half = 0
    next_half = 0
    in_flight = 0
    aborted = False
    completed_half = 1
    done_count = 0
    discards = 0
    hop_queue = collections.deque()
    for cycle in moments:
        enable = level(enables, cycle)
        stop = not enable or cycle in restarts
        frame = by_start.get(cycle)
        take = bool(frame) and frame["clean"] and (armed or integrating) and not stop
        discard = bool(frame) and not frame["clean"] and integrating and not stop
        first = frame_index == 0
        start_length = level(length_changes, cycle) or 1
        last = (start_length == 1) if first else (frame_index + 1 == length)
        abort = stop and integrating and not first
        if frame:
            frame["tag"] = (frame["generation"], int(take), int(take and first), int(take and last),
                            next_half if take and first else current_half, frame["hop"])
        landed = lands.get(cycle)
        if take and last:
            hop_queue.append(frame["hop"] if first else start_hop)
        if stop:
            armed = integrating = False
            frame_index = 0
            if abort:
                next_half = current_half
        elif take:
            armed = False
            integrating = True
            frame_index = 0 if last else frame_index + 1
            if first:
                length = start_length
                start_hop = frame["hop"]
                current_half = next_half
                next_half = 1 - next_half
        elif cycle in ticks and enable and not integrating and in_flight == 0:
            armed = True
        if abort:
            aborted = True
        elif cycle in clears:
            aborted = False
        in_flight += int(take) - int(bool(landed) and landed["tag"][1] == 1)
        if cycle in clears:
            discards = 0
        elif discard:
            discards = min(discards + 1, 0xFFFF)
        if landed and landed["tag"][1] and landed["tag"][3]:
            completed_half = landed["tag"][4]
            done_count = 0 if cycle in clears else done_count + 1
            expected["done"].append((cycle + 1, completed_half, done_count, hop_queue.popleft()))
        elif cycle in clears:
            done_count = 0

    for frame in frames:
        if frame["start"] + pop_delay < end:
            expected["tag"].append((frame["start"] + pop_delay, *frame["tag"]))

    # Final status
    status = expected["status"]
    status.append(("skip_count", min(sum(1 for c in skips if c > final_clear), 0xFFFF)))
    started = [f for f in frames if not f["empty"]]
    status.append(("frame_count", sum(1 for f in started if f["start"] - 1 > final_clear)))
    for t in range(4):
        count = sum(1 for p in pops if p["word"].blank[t] and p["cycle"] + 1 > final_clear)
        status.append((f"blank_count{t}", count))
    status.append(("fifo_overflow", int(any(p >= final_clear for p in overflow_pops))))
    status.append(("filled", int(started[-1]["filled"]) if started else 0))
    status.append(("discard_count", discards))
    status.append(("done_count", done_count))
    status.append(("aborted", int(aborted)))
    status.append(("integrating", int(integrating)))
    status.append(("completed_half", completed_half))
    status.append(("bench_errors", 0))
    expected["restart"] = [(c,) for c in sorted(restarts)]
    return expected


def parse_log(path):
    observed = collections.defaultdict(list)
    for line in path.read_text().splitlines():
        kind, *fields = line.split()
        if kind == "status":
            observed["status"].append((fields[1], int(fields[2])))
        elif kind == "slopes":
            observed["slopes"].append((int(fields[0]), int(fields[1]), int(fields[2], 16)))
        elif kind == "delays":
            observed["delays"].append((int(fields[0]), int(fields[1], 16)))
        elif kind == "error":
            observed["error"].append(line)
        else:
            observed[kind].append(tuple(int(f) for f in fields))
    return observed


def matches(expected, observed):
    if len(expected) != len(observed):
        return False
    return all(e is None or e == o for e, o in zip(expected, observed))


def compare(expected, observed):
    """List of differences, at most a few per kind."""
    problems = list(observed.get("error", []))
    for kind in sorted(set(expected) | set(observed)):
        if kind == "error":
            continue
        want = expected.get(kind, [])
        got = observed.get(kind, [])
        if len(want) != len(got):
            problems.append(f"{kind}: expected {len(want)} entries, observed {len(got)}")
        shown = 0
        for w, g in zip(want, got):
            if not matches(w, g):
                problems.append(f"{kind}: expected {w}, observed {g}")
                shown += 1
                if shown == 3:
                    break
    return problems


def build(points):
    folder = BUILD / f"obj_{points}"
    if not SRAM_MODEL.exists():
        raise FileNotFoundError(f"SRAM model not found: {SRAM_MODEL}")
    # The kit's macro model prints every access, and Verilator cannot reach its
    # parameter from the bench, so a quiet copy is made in the build folder.
    BUILD.mkdir(parents=True, exist_ok=True)
    quiet_model = BUILD / SRAM_MODEL.name
    text = SRAM_MODEL.read_text()
    quiet = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
    if quiet == text:
        raise RuntimeError(f"VERBOSE parameter not found in {SRAM_MODEL}")
    quiet_model.write_text(quiet)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Werror-PINMISSING", "--assert",
               "--top-module", "window_tb", f"-GFFT_POINTS={points}",
               f"-GPOP_DELAY={DELAYS[points][0]}", f"-GLAND_DELAY={DELAYS[points][1]}",
               "-Mdir", str(folder), "-o", "window_tb"]
    command += [str(ROOT / f) for f in RTL + BENCH] + [str(quiet_model)]
    subprocess.run(command, check=True, cwd=ROOT, stdout=subprocess.DEVNULL)
    return folder / "window_tb"


_binaries = {}


def run(stimulus, name):
    points = stimulus.points
    if points not in _binaries:
        _binaries[points] = build(points)
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    stimulus.write(folder / "stimulus.txt")
    log = folder / "log.txt"
    # Every register without a reset powers up at a random value
    subprocess.run([str(_binaries[points]), "+verilator+rand+reset+2", "+verilator+seed+7",
                    f"+stimulus={folder / 'stimulus.txt'}", f"+log={log}"],
                   check=True, cwd=folder, stdout=subprocess.DEVNULL)
    observed = parse_log(log)
    expected = reference(stimulus)
    return expected, observed, compare(expected, observed)


# Cases

FILL_SAMPLES = 1024 + 64


def case_nominal(points=64, lengths=(3, 1, 3)):
    """Delays (0, 1023, 1, 512), integrations back to back, a delay change, abort on ENABLE and a clear."""
    stimulus = Stimulus(points, seed=1)
    hop = points // 2
    stimulus.config(10, delays=(0, 1023, 1, 512), slopes=(0x1111, 0x2222, 0x3333, 0x4444), length=lengths[0])
    blank = {2: range(1500, 1600), 1: range(3100, 3150)}
    stimulus.stream(20, 2400 + 40 * hop, 5, blank=blank)
    stimulus.enable(100, 1)
    stimulus.tick(20 + 5 * (FILL_SAMPLES + hop // 2))
    change = 20 + 5 * 1900
    stimulus.config(change, delays=(3, 1000, 700, 2), slopes=(1, 2, 3, 4), length=lengths[1])
    stimulus.config(change + 5 * 4 * hop + 3, delays=(3, 1000, 700, 2), slopes=(1, 2, 3, 4), length=lengths[2])
    disable = 20 + 5 * 2300
    stimulus.enable(disable, 0)
    stimulus.enable(disable + 40, 1)
    stimulus.tick(disable + 60)
    stimulus.tick(disable + 5 * 10 * hop)
    stimulus.config(20 + 5 * (2400 + 20 * hop), commit=False, clear=True)
    stimulus.finish()
    return stimulus


def case_switching(points=64):
    """A commit every two hops and one-frame integrations: every other frame straddles."""
    stimulus = Stimulus(points, seed=2)
    hop = points // 2
    start = 20
    stimulus.stream(start, FILL_SAMPLES + 24 * hop, 5)
    stimulus.enable(50, 1)
    stimulus.config(10, length=1)
    stimulus.tick(start + 5 * FILL_SAMPLES)
    for n in range(10):
        cycle = start + 5 * (FILL_SAMPLES + 2 * n * hop + 4)
        delays = tuple((37 * n + 101 * t) % 1024 for t in range(4))
        slopes = tuple((n << 8) | t for t in range(4))
        stimulus.config(cycle, delays=delays, slopes=slopes, length=1)
    stimulus.finish()
    return stimulus


def case_fast(points=64, period=fractions.Fraction(99, 20), frames=110):
    """Words slightly faster than a hop a frame: frames are skipped at the lag limit."""
    stimulus = Stimulus(points, seed=3)
    hop = points // 2
    stimulus.config(10, delays=(5, 1, 1023, 0), length=1)
    stimulus.stream(20, FILL_SAMPLES + frames * hop, period)
    stimulus.enable(30, 1)
    stimulus.tick(20 + int(period * FILL_SAMPLES))
    stimulus.finish()
    return stimulus


def case_restart(points=64):
    """A digitizer reset and a FIFO overflow abort integrations and restart the fill."""
    stimulus = Stimulus(points, seed=4)
    hop = points // 2
    stimulus.config(10, delays=(1023, 500, 0, 17), length=3)
    first = 1300
    end = stimulus.stream(20, first, 5)
    stimulus.enable(40, 1)
    stimulus.tick(20 + 5 * FILL_SAMPLES)
    stimulus.dig_reset(end + 3, 25)
    stimulus.tick(end + 5 * 2 * hop)
    restart = end + 40
    second = FILL_SAMPLES + 20 * hop
    drop = set(range(FILL_SAMPLES + 10 * hop + 5, FILL_SAMPLES + 10 * hop + 9))
    end = stimulus.stream(restart, second, 5, drop=drop)
    stimulus.tick(restart + 5 * (FILL_SAMPLES + 2 * hop))
    stimulus.tick(restart + 5 * (FILL_SAMPLES + 11 * hop))
    stimulus.tick(restart + 5 * (FILL_SAMPLES + 10 * hop + 33 * hop))
    stimulus.stream(end, 40 * hop, 5, first_index=second)
    stimulus.finish()
    return stimulus


def case_stopped(points=64):
    """The digitizer held in reset while a frame runs, with three commits during the reset."""
    stimulus = Stimulus(points, seed=5)
    hop = points // 2
    stimulus.config(10, length=1)
    end = stimulus.stream(20, FILL_SAMPLES + 8 * hop + 12, 5)
    stimulus.enable(30, 1)
    stimulus.tick(20 + 5 * FILL_SAMPLES)
    held = 5 * 40 * hop
    stimulus.dig_reset(end + 3, held)
    for n in range(3):
        stimulus.config(end + 100 * (n + 1), delays=(n + 1, 2, 3, 4), slopes=(n, 1, 2, 3), length=1)
    restart = end + held + 40
    stimulus.stream(restart, FILL_SAMPLES + 6 * hop, 5)
    stimulus.tick(restart + 5 * (FILL_SAMPLES + hop))
    stimulus.finish()
    return stimulus


CASES = {
    "nominal_64": lambda: case_nominal(64),
    "switching_64": lambda: case_switching(64),
    "fast_64": lambda: case_fast(64),
    "restart_64": lambda: case_restart(64),
    "stopped_64": lambda: case_stopped(64),
    "stopped_32": lambda: case_stopped(32),
    "nominal_32": lambda: case_nominal(32, lengths=(2, 0, 2)),
    "fast_32": lambda: case_fast(32, period=fractions.Fraction(49, 10), frames=140),
}


def test_hann_rom_is_current():
    subprocess.run([sys.executable, str(ROOT / "scripts" / "gen_hann_rom.py"), "--check"], check=True)


@pytest.mark.parametrize("name", sorted(CASES))
def test_case(name):
    expected, observed, problems = run(CASES[name](), name)
    assert not problems, "\n".join(problems[:20])
    assert observed["sample"], "no FFT input observed"


def main():
    names = sys.argv[1:] or sorted(CASES)
    failed = 0
    for name in names:
        expected, observed, problems = run(CASES[name](), name)
        counts = {kind: len(observed.get(kind, [])) for kind in ("frame", "sample", "tag", "done", "slopes")}
        skips = dict(observed.get("status", [])).get("skip_count")
        print(f"{name}: {'FAIL' if problems else 'pass'} {counts} skips {skips}")
        for problem in problems[:20]:
            print("   ", problem)
        failed += bool(problems)
    print(f"{len(names) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
