"""Hop, frame and integration behaviour of the correlator on the bench time base."""

import heapq
import random
from dataclasses import dataclass, field

from correlator_model import HOP, FramePath, integrate

# Opcodes of events.hex
WRITE = 0x01
COMMIT = 0x02
TICK = 0x03
RESET_CORE = 0x04
RESET_DIG = 0x05
RESET_FAB = 0x06
READOUT = 0x07
END = 0x08

# Register offsets
CONTROL = 0x000
INT_LENGTH = 0x004
IRQ_ENABLE = 0x008
DELAY = 0x010
SLOPE = 0x020
COMMIT_REGISTER = 0x030

FILL_SAMPLES = 1023
WINDOW_HOPS = 2

# Time unit: half a clk_core cycle, so clk_dig edge t is at 10t and its
# falling edge at 10t + 5.
UNITS_PER_EDGE = 10
FALLING = 5
SYNC = 4

COUNTER16 = (1 << 16) - 1
COUNTER32 = (1 << 32) - 1


@dataclass(frozen=True)
class Event:
    time: int
    opcode: int
    address: int = 0
    data: int = 0


@dataclass(frozen=True)
class Latencies:
    """Latencies the model cannot know exactly, in half clk_core cycles.

    pop: from the capturing clk_dig edge to the pop of the sample.
    frame_start: from the pop of a frame's last word to the frame start.
    landing: from the start of the following frame to the last accumulator
    write of a frame (the FFT only completes a block under the next one).
    first_accepted: clk_dig edges after a core reset release before the
    first sample that enters the FIFO.
    host: from the bench action to its effect in clk_core (AHB write or
    commit, synchronizer and any bench delay behind a readout transfer).
    tick, dig_reset, fab_reset: the same for the tick and the two resets.
    """
    pop: int = 14
    frame_start: int = 16
    landing: int = 560
    first_accepted: int = 3
    host: int = 20
    tick: int = 6
    dig_reset: int = 4
    fab_reset: int = 16


LATENCY_RANGES = {
    'pop': (10, 24),
    'frame_start': (8, 30),
    'landing': (400, 900),
    'first_accepted': (2, 4),
    'host': (4, 80),
    'tick': (4, 12),
    'dig_reset': (2, 8),
    'fab_reset': (6, 30),
}
DEVICE_LATENCIES = ('pop', 'frame_start', 'landing', 'first_accepted')


def latency_corners(draws=8, seed=1):
    """Nominal, extreme and random latency sets over which a run must agree."""
    corners = [Latencies()]
    low = {name: span[0] for name, span in LATENCY_RANGES.items()}
    high = {name: span[1] for name, span in LATENCY_RANGES.items()}
    corners.append(Latencies(**low))
    corners.append(Latencies(**high))
    corners.append(Latencies(**{name: (low if name in DEVICE_LATENCIES else high)[name]
                                for name in LATENCY_RANGES}))
    corners.append(Latencies(**{name: (high if name in DEVICE_LATENCIES else low)[name]
                                for name in LATENCY_RANGES}))
    generator = random.Random(seed)
    for _ in range(draws):
        corners.append(Latencies(**{name: generator.randint(*span)
                                    for name, span in LATENCY_RANGES.items()}))
    return corners


class AmbiguousRun(Exception):
    """An event sits where a few cycles of latency change the outcome."""


@dataclass
class Bundle:
    delays: tuple
    slopes: tuple
    length: int


@dataclass
class Hop:
    number: int
    generation: int
    delays: tuple
    slopes: tuple
    words: int = 0


@dataclass(eq=False)
class Frame:
    hop: int
    origin: int
    restart_index: int
    start: int
    clean: bool
    generation: int
    delays: tuple
    slopes: tuple
    integration: object = None
    last: bool = False

    def key(self):
        return (self.origin, self.hop, self.generation, self.delays, self.slopes)


@dataclass(eq=False)
class Integration:
    first_hop: int
    length: int
    frames: list = field(default_factory=list)
    aborted: bool = False


@dataclass
class Outcome:
    completions: list
    completion_times: list
    discard_count: int
    blank_counts: list
    discard_checked: bool
    commits_waited: int
    hops: dict
    frames: list

    def signature(self):
        return ([(first_hop, tuple(frame.key() for frame in frames))
                 for first_hop, frames in self.completions],
                self.discard_count if self.discard_checked else None,
                tuple(self.blank_counts))


def reset_windows(events):
    """Start edge and length of every core reset and every digitizer reset."""
    return ([(event.time, event.data) for event in events if event.opcode == RESET_CORE],
            [(event.time, event.data) for event in events if event.opcode == RESET_DIG])


class Device:
    """Event-driven model of one run at nominal clock rates."""

    def __init__(self, stream, events, latencies):
        self.stream = stream
        self.events = sorted(events, key=lambda event: event.time)
        self.latency = latencies
        self.queue = []
        self.sequence = 0

        # fabric registers
        self.enable_register = 0
        self.shadow_delays = [0, 0, 0, 0]
        self.shadow_slopes = [0, 0, 0, 0]
        self.shadow_length = 1

        self.end_time = None
        self.completions = []
        self.completion_times = []
        self.commits_waited = 0
        self.all_hops = {}
        self.all_frames = []

        # device sample 0 is three edges after a digitizer reset release
        self.core_resets, self.dig_resets = reset_windows(self.events)
        self.origins = [0] + sorted(time + length + 3 for time, length in self.dig_resets)
        self.reset_core_state()
        self.enable_core = 0
        self.in_reset = False

    # scheduling

    def schedule(self, time, priority, action, *arguments):
        heapq.heappush(self.queue, (time, priority, self.sequence, action, arguments))
        self.sequence += 1

    def origin_of(self, edge):
        return max(origin for origin in self.origins if origin <= edge)

    def accepted(self, edge):
        for time, length in self.dig_resets:
            if time < edge < time + length + 3:
                return False
        for time, length in self.core_resets:
            if time < edge < time + length + self.latency.first_accepted:
                return False
        return True

    # core state

    def reset_core_state(self):
        self.generation = 0
        self.active = Bundle((0, 0, 0, 0), (0, 0, 0, 0), 1)
        self.slope_table = [(0, 0, 0, 0)] * 4
        self.pending = None
        self.waiting = []
        self.hops_since_change = None
        self.hop_starts_since_reset = 0
        self.clear_counters()
        self.state = 'idle'
        self.current = None
        self.in_flight = []
        self.previous_frame = None
        self.hops = {}
        self.restart_pending = True
        self.restart_index = 0
        self.drop_through = -1

    def clear_counters(self):
        self.discard_count = 0
        self.blank_counts = [0, 0, 0, 0]

    def filled(self, hop):
        return HOP * hop - self.restart_index >= FILL_SAMPLES

    def stop_integrating(self):
        if self.state == 'running' and self.current is not None:
            self.current.aborted = True
            self.current = None
        self.state = 'idle'

    # actions

    def pop(self, edge):
        if self.in_reset or edge <= self.drop_through:
            return
        index = edge - self.origin_of(edge)
        if self.restart_pending:
            self.restart_pending = False
            self.restart_index = index
            self.hops = {}
        number = index // HOP
        if index % HOP == 0:
            self.hop_start()
        hop = self.hops.get(number)
        if hop is None:
            hop = Hop(number, self.generation, self.active.delays, self.active.slopes)
            self.hops[number] = hop
            self.all_hops[(self.origin_of(edge), number)] = hop
        hop.words += 1

        valid = self.stream[edge][0]
        for telescope in range(4):
            if not (valid >> telescope) & 1:
                self.blank_counts[telescope] = min(self.blank_counts[telescope] + 1, COUNTER32)

        if index % HOP == HOP - 1 and hop.words == HOP and number >= 1:
            self.schedule(self.now + self.latency.frame_start, 3, self.frame_start,
                          number - 1, self.origin_of(edge))

    def hop_start(self):
        self.hop_starts_since_reset += 1
        if self.hops_since_change is not None:
            self.hops_since_change += 1
        if self.pending is None:
            return
        if self.hops_since_change is None:
            # A commit applied right after a core reset would be read two
            # ways (reset as a change or not), so the cases keep clear of it.
            if self.hop_starts_since_reset < 3:
                raise AmbiguousRun("commit applies fewer than three hop starts after a core reset")
        elif self.hops_since_change < WINDOW_HOPS:
            return
        self.generation = (self.generation + 1) % 4
        self.active = self.pending
        self.slope_table[self.generation] = self.pending.slopes
        self.hops_since_change = 0
        self.pending = self.waiting.pop(0) if self.waiting else None

    def frame_start(self, number, origin):
        if self.in_reset:
            return
        first = self.hops.get(number)
        second = self.hops.get(number + 1)
        clean = (first is not None and second is not None
                 and first.words == HOP and second.words == HOP
                 and self.filled(number) and self.filled(number + 1)
                 and first.generation == second.generation)
        frame = Frame(number, origin, self.restart_index, self.now, clean,
                      first.generation if first else -1,
                      (first.delays if first else None, second.delays if second else None),
                      first.slopes if first else None)
        self.all_frames.append(frame)

        if self.previous_frame is not None:
            self.schedule(self.now + self.latency.landing, 4, self.land, self.previous_frame)
        self.previous_frame = frame

        if self.state == 'armed' and clean:
            self.state = 'running'
        if self.state != 'running':
            return
        if not clean:
            self.discard_count = min(self.discard_count + 1, COUNTER16)
            return
        if self.current is None:
            self.current = Integration(number, max(1, self.active.length))
        frame.integration = self.current
        self.current.frames.append(frame)
        self.in_flight.append(frame)
        if len(self.current.frames) == self.current.length:
            frame.last = True
            self.current = None

    def land(self, frame):
        if frame not in self.in_flight:
            return
        self.in_flight.remove(frame)
        if self.slope_table[frame.generation] != frame.slopes:
            raise AmbiguousRun(f"slope table entry of frame {frame.hop} overwritten in flight")
        integration = frame.integration
        if frame.last and not integration.aborted:
            if self.end_time is None or self.now < self.end_time:
                self.completions.append((integration.first_hop & 0xFFFF, integration.frames))
                self.completion_times.append(self.now)

    def set_enable(self, value):
        if self.in_reset:
            return
        if self.enable_core and not value:
            self.stop_integrating()
        self.enable_core = value

    def tick(self):
        if self.in_reset:
            return
        if self.enable_core and self.state == 'idle' and not self.in_flight:
            self.state = 'armed'

    def take_commit(self, bundle, data):
        if self.in_reset:
            raise AmbiguousRun("commit while the core is in reset gets an ERROR response")
        if data & 2:
            self.clear_counters()
        if not data & 1:
            return
        if self.pending is None:
            self.pending = bundle
        else:
            self.commits_waited += 1
            self.waiting.append(bundle)

    def core_reset_start(self, edge):
        self.in_reset = True
        self.reset_core_state()
        self.enable_core = 0
        self.drop_through = edge

    def core_reset_end(self):
        self.in_reset = False
        self.schedule(self.now + SYNC, 6, self.set_enable, self.enable_register)

    def dig_restart(self, edge):
        if self.in_reset:
            return
        self.stop_integrating()
        # No next frame follows to push the last one started through the FFT,
        # so it lands a hop and its usual landing time after its start.
        if self.previous_frame is not None:
            self.schedule(max(self.now, self.previous_frame.start + HOP * UNITS_PER_EDGE
                              + self.latency.landing), 4, self.land, self.previous_frame)
            self.previous_frame = None
        self.restart_pending = True
        self.hops = {}
        self.drop_through = max(self.drop_through, edge)

    # events from the bench

    def host_event(self, event):
        base = event.time * UNITS_PER_EDGE + FALLING
        latency = self.latency
        if event.opcode == WRITE:
            self.register_write(event.address, event.data, base + latency.host)
        elif event.opcode == COMMIT:
            bundle = Bundle(tuple(self.shadow_delays), tuple(self.shadow_slopes),
                            self.shadow_length)
            self.schedule(base + latency.host, 5, self.take_commit, bundle, event.data)
        elif event.opcode == TICK:
            self.schedule(base + latency.tick, 5, self.tick)
        elif event.opcode == RESET_CORE:
            self.schedule(base, 0, self.core_reset_start, event.time)
            self.schedule((event.time + event.data) * UNITS_PER_EDGE + FALLING + SYNC, 0,
                          self.core_reset_end)
        elif event.opcode == RESET_DIG:
            self.schedule(base + latency.dig_reset, 0, self.dig_restart, event.time)
        elif event.opcode == RESET_FAB:
            self.enable_register = 0
            self.shadow_delays = [0, 0, 0, 0]
            self.shadow_slopes = [0, 0, 0, 0]
            self.shadow_length = 1
            self.schedule(base + latency.fab_reset, 5, self.set_enable, 0)
        elif event.opcode == END:
            self.end_time = event.time * UNITS_PER_EDGE

    def register_write(self, address, data, effect):
        if address == CONTROL:
            self.enable_register = data & 1
            self.schedule(effect, 5, self.set_enable, data & 1)
        elif address == INT_LENGTH:
            self.shadow_length = data & 0xFFFF
        elif DELAY <= address < DELAY + 16:
            self.shadow_delays[(address - DELAY) // 4] = data & 0x3FF
        elif SLOPE <= address < SLOPE + 16:
            self.shadow_slopes[(address - SLOPE) // 4] = data & 0xFFFF

    def run(self):
        for edge in range(len(self.stream)):
            if self.accepted(edge):
                self.schedule(edge * UNITS_PER_EDGE + self.latency.pop, 2, self.pop, edge)
        for event in self.events:
            self.schedule(event.time * UNITS_PER_EDGE, -1, self.host_event, event)
        while self.queue:
            time, _, _, action, arguments = heapq.heappop(self.queue)
            self.now = time
            action(*arguments)

        # DISCARD_COUNT is final once no pending or recent generation change
        # can still produce a straddling frame after the end
        settled = self.pending is None and (self.hops_since_change is None
                                            or self.hops_since_change >= WINDOW_HOPS)
        discard_checked = self.state == 'idle' or settled
        return Outcome(self.completions, self.completion_times, self.discard_count,
                       list(self.blank_counts), discard_checked, self.commits_waited,
                       self.all_hops, self.all_frames)


def simulate(stream, events, corners=None):
    """Run the device over every latency corner and insist that they agree."""
    corners = corners or latency_corners()
    reference = None
    for latencies in corners:
        outcome = Device(stream, events, latencies).run()
        if reference is None:
            reference = outcome
            continue
        if outcome.signature() != reference.signature():
            raise AmbiguousRun(describe_difference(reference, outcome, latencies))
    return reference


def describe_difference(reference, other, latencies):
    first, second = reference.signature(), other.signature()
    lines = [f"outcome depends on latency ({latencies})"]
    hops_a = [hop for hop, _ in first[0]]
    hops_b = [hop for hop, _ in second[0]]
    if hops_a != hops_b:
        lines.append(f"first hops {hops_a} against {hops_b}")
    elif first[0] != second[0]:
        lines.append("same first hops, different frames")
    if first[1] != second[1]:
        lines.append(f"discard count {first[1]} against {second[1]}")
    if first[2] != second[2]:
        lines.append(f"blank counts {first[2]} against {second[2]}")
    return "; ".join(lines)


class FrameSource:
    """Products of a frame from the stream, cached by frame."""

    def __init__(self, stream, path=None):
        self.stream = stream
        self.path = path or FramePath()
        self.cache = {}

    def codes(self, frame):
        origin = frame.origin
        codes = [[], [], [], []]
        for offset in range(2 * HOP):
            index = frame.hop * HOP + offset
            delays = frame.delays[offset // HOP]
            for telescope in range(4):
                sample = index - delays[telescope]
                # the filled rule must keep every read inside the written line
                assert sample >= frame.restart_index, (frame.hop, telescope, sample)
                valid, data = self.stream[origin + sample]
                if (valid >> telescope) & 1:
                    codes[telescope].append((data >> (8 * telescope)) & 0xFF)
                else:
                    codes[telescope].append(128)
        return codes

    def products(self, frame):
        key = frame.key()
        if key not in self.cache:
            self.cache[key] = self.path.products(self.codes(frame), frame.slopes)
        return self.cache[key]

    def integration(self, frames):
        words, _ = integrate([self.products(frame) for frame in frames])
        return words
