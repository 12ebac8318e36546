#!/usr/bin/env python3
"""Write the case files that prach_tb reads, one per bench run.

Usage: python3 tests/cases/gen_cases.py [--carriers N | --turnaround-late] [CASE ...]   (from the project root)

At the planned two carriers per lane every case is written to tests/cases.
At one and three, only workload, reset_lane and strobe_reject are written,
to tests/cases/carriers_N, where prach_tb looks at that CARRIERS_PER_LANE.
With --turnaround-late every case is written to tests/cases/turnaround_late
for the design with STATUS bit 8 (TURNAROUND_LATE), whose testbench reads
them from there.

Two runs lie outside design.json: reset_core_read, written to tests/cases at
two carriers per lane and read there with +cases=tests/cases, and
retune_sweep, written to tests/cases/carriers_3.
"""
import argparse
import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import prach_model  # noqa: E402

CASES_DIR = os.path.join(ROOT, "tests", "cases")
OUT_DIR = CASES_DIR
GENERATOR = "tests/cases/gen_cases.py"
MAGIC = 0x50524143

# case file layout, as in prach_tb
LANE_BASE = 64
LANE_STRIDE = 32
PROGRAM_BASE = 256
PROGRAM_STRIDE = 256
EVENT_BASE = 2048
EVENT_STRIDE = 16
SLOT_BASE = 6144
SLOT_STRIDE = 32
BIN_BASE = 8192
MAX_EVENTS = (SLOT_BASE - EVENT_BASE) // EVENT_STRIDE

# prach_tb's array sizes
CASE_WORDS = 1 << 17
BENCH_MAX_SEQ = 64
BENCH_MAX_GROUPS = 256

LANE_VALID_ON = 1
LANE_VALID_OFF = 2
LANE_RESET_LOW = 3
LANE_RESET_HIGH = 4
LANE_FAST_ON = 5
LANE_FAST_OFF = 6

EVENT_STROBE = 1
EVENT_WRITE = 2
EVENT_READ = 3
EVENT_CORE_RESET = 4
EVENT_FABRIC_RESET = 5
EVENT_READY = 6
EVENT_END = 7
EVENT_FIGURES = 8
EVENT_FIRST_ACCESS_CHECK = 9
EVENT_READ_EITHER = 10
EVENT_WRONG_SIZE = 11
EVENT_WRITE_READ = 12
EVENT_READ_RANGE = 13
EVENT_DROPPED_CAPTURE = 14
EVENT_DROPPED_SAME = 15
EVENT_RACE = 16
EVENT_RACE_CHECK = 17
EVENT_BUDGET = 18
EVENT_BUDGET_CHECK = 19
EVENT_RESET_READ = 20
EVENT_SWEEP_STROBE = 21

SLOT_EXACT = 1
SLOT_TONE = 2
SLOT_DROPS = 3
SLOT_NCO = 4

READY_LOW = 0
READY_HIGH = 1
READY_RANDOM = 2
READY_HOLD_LAST = 3

TONE_QUARTER = 1
TONE_REAL = 2
TONE_SQUARE = 3

# registers
REG_ID = 0x000
REG_PARAMS = 0x004
REG_TURNAROUND = 0x008
REG_STATUS = 0x010
REG_MISSED = 0x014
REG_ABORTED = 0x018
REG_DROPPED = 0x020


def reg_ctrl(carrier):
    return 0x100 + 32 * carrier


def reg_nco(carrier):
    return 0x104 + 32 * carrier


def reg_misscount(carrier):
    return 0x108 + 32 * carrier


def reg_sent(carrier):
    return 0x10C + 32 * carrier


PLANNED_CARRIERS_PER_LANE = 2
CARRIERS_PER_LANE = PLANNED_CARRIERS_PER_LANE
LANES = 4
CARRIERS = LANES * CARRIERS_PER_LANE
SYMBOL = 256
PARK_LIMIT = 128

# Lane clocks within 123 ppm of 8.138 ns, each with its own phase.
LANE_PERIOD_PS = [8137, 8138, 8139, 8138]
LANE_PHASE_PS = [2000, 2300, 2600, 2900]
CARRIER_SAMPLE_NS = 16 * 8.138
CORE_RELEASE_NS = 40.0
FIRST_VALID_EDGE = 24

# The first samples come in bursts of 3 and 8 with gaps of 4 edges, so that
# each FIFO restarts from an empty state with its write pointer at 3 and at 11.
START_BURSTS = [(FIRST_VALID_EDGE, LANE_VALID_ON), (27, LANE_VALID_OFF), (31, LANE_VALID_ON),
                (39, LANE_VALID_OFF), (43, LANE_VALID_ON)]

# Time from the lane edge that captures x(16j + 8) to carrier output o(j)
# leaving the merge, measured on the RTL by moving the strobe across an output:
# about 102 ns for a lane's first carrier and 28 ns more for its second, which
# waits its turn on the half-band. Strobes are placed half an output period
# away from these times, and windows one output either side are also accepted.
PIPELINE_NS = 102.0
CARRIER_STEP_NS = 28.0
WINDOW_DELTAS = (-1, 0, 1)

# A lane clock of 4 ns outruns the filter bank, which reads a frame's taps in
# at least 48 core cycles and pops 8 samples a frame, so the crossing FIFO of
# 8 entries fills and samples are lost. Each loss still leaves 4 core cycles
# for the toggle synchronizer.
FAST_PERIOD_PS = 4000
FIFO_DEPTH = 8
FRAME_CYCLES = 48
FRAME_SAMPLES = 8

# output o(j) reads the samples x(16j - 263) to x(16j + 8)
OUTPUT_REACH = 263

# transform timing from the specification, in core cycles
STAGE_CYCLES = 264
UNLOAD_CYCLES = 139 + 10
TURNAROUND_CYCLES = 8 * STAGE_CYCLES + UNLOAD_CYCLES

# TURNAROUND may fall short of the prediction by the 10 cycles of unload
# overhead, or exceed it by stage 1 stalls for the bank's own writes.
TURNAROUND_BELOW = 10
TURNAROUND_ABOVE = 20
AHB_STEP_NS = 250.0

# STATUS bit 8 is set by an occasion whose turnaround passes the budget. Turnarounds within LATE_MARGIN of it,
# and ends within LATE_SLACK_NS of a read or a clear, are too close to call from the coarse timing here.
TURNAROUND_LATE = False
STATUS_LATE = 1 << 8
TURNAROUND_BUDGET = 2500
LATE_MARGIN = 150
LATE_SLACK_NS = 500.0

# A race releases a held last bin within RACE_NS of its start.
RACE_NS = 60.0

# The first occasion after an idle transform has counted 2,118 cycles when the bench takes its first bin (a
# TURNAROUND of 2,493 with the last bin taken 375 cycles after the first, in this bench), so a last bin taken
# BUDGET_EDGE_CYCLES after the first ends exactly on the budget, and one cycle more passes it.
BUDGET_EDGE_CYCLES = TURNAROUND_BUDGET - 2118

NCO_ONE_MHZ = 279620267
NCO_600_KHZ = 167772160
NCO_3500_KHZ = 978670933


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def ctrl_word(enable, channel, repetitions, offset, shift):
    assert 1 <= repetitions <= 16 and 0 <= offset <= 255 and 0 <= channel <= 7
    return (int(enable) | channel << 4 | (repetitions - 1) << 8 | offset << 16 | shift << 24)


class Lane:
    """One lane's clock, stimulus and program of valid and reset changes."""

    def __init__(self, index, period_ps, phase_ps):
        self.index = index
        self.period_ps = period_ps
        self.phase_ps = phase_ps
        self.seed = (0x9E3779B9 * (index + 1) + 0x1234567) & 0xFFFFFFFF
        self.noise_shift = 31
        self.tones = []
        self.program = [(5, LANE_RESET_HIGH)] + START_BURSTS

        # edges from first to last are spaced by fast_period_ps
        self.fast = []
        self.fast_period_ps = FAST_PERIOD_PS

    def edge_ns(self, edge):
        time_ps = self.phase_ps + edge * self.period_ps
        for first, last in self.fast:
            time_ps += (min(max(edge, first), last) - first) * (self.fast_period_ps - self.period_ps)
        return time_ps / 1000.0

    def first_edge_after(self, time_ns):
        edge = math.floor((time_ns * 1000.0 - self.phase_ps) / self.period_ps) + 1
        if self.fast:
            while self.edge_ns(edge) <= time_ns:
                edge += 1
            while edge > 0 and self.edge_ns(edge - 1) > time_ns:
                edge -= 1
        return max(edge, 0)

    def add(self, edge, action):
        self.program.append((edge, action))
        self.program.sort(key=lambda entry: entry[0])

    def driven_samples(self, last_edge):
        """Walk the program; return (edge, driven index, sample, reset low) for every valid edge."""
        state = self.seed
        valid = False
        reset_low = True
        entries = sorted(self.program, key=lambda entry: entry[0])
        position = 0
        result = []
        for edge in range(last_edge + 1):
            while position < len(entries) and entries[position][0] <= edge:
                action = entries[position][1]
                if action == LANE_VALID_ON:
                    valid = True
                elif action == LANE_VALID_OFF:
                    valid = False
                elif action == LANE_RESET_LOW:
                    reset_low = True
                elif action == LANE_RESET_HIGH:
                    reset_low = False
                position += 1
            if not valid:
                continue
            state ^= (state << 13) & 0xFFFFFFFF
            state ^= state >> 17
            state ^= (state << 5) & 0xFFFFFFFF
            index = len(result)
            in_phase = 0
            quadrature = 0
            if self.noise_shift < 16:
                in_phase = signed16(state >> 16) >> self.noise_shift
                quadrature = signed16(state & 0xFFFF) >> self.noise_shift
            for kind, frequency, amplitude in self.tones:
                tone_i, tone_q = tone_value(kind, frequency, amplitude, index)
                in_phase += tone_i
                quadrature += tone_q
            result.append((edge, index, (saturate(in_phase), saturate(quadrature)), reset_low))
        return result


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate(value):
    return min(max(value, -32768), 32767)


def tone_value(kind, frequency, amplitude, index):
    if kind == TONE_SQUARE:
        return (amplitude if (index // frequency) % 2 == 0 else -amplitude, 0)
    if kind == TONE_QUARTER:
        quarter = (frequency * (index % 4)) % 4
        return ((amplitude, 0), (0, amplitude), (-amplitude, 0), (0, -amplitude))[quarter]
    phase = 2.0 * math.pi * frequency * index / 122.88e6
    return (math.floor(amplitude * math.cos(phase) + 0.5), math.floor(amplitude * math.sin(phase) + 0.5))


class Epoch:
    """Samples popped by one lane between resets, numbered x(0), x(1), ..."""

    def __init__(self, lane, variants, start_ns):
        self.lane = lane
        self.variants = variants  # each a list of (edge, sample)
        self.start_ns = start_ns
        self.end_ns = float("inf")
        self.channels = set()
        self.cache = {}
        self.drops = None  # lost samples of each variant, for an epoch with a burst
        self.burst = None
        self.rotated = {}

    def output_ns(self, j, index=0):
        samples = self.variants[0]
        n = 16 * j + 8
        if n >= len(samples):
            return float("inf")
        return self.lane.edge_ns(samples[n][0]) + PIPELINE_NS + CARRIER_STEP_NS * index

    def capture_ns(self, j, variant=0):
        samples = self.variants[variant]
        n = min(16 * j + 8, len(samples) - 1)
        return self.lane.edge_ns(samples[n][0])

    def count_before(self, time_ns, index=0):
        low = 0
        high = len(self.variants[0]) // 16 + 1
        while low < high:
            middle = (low + high) // 2
            if self.output_ns(middle, index) < time_ns:
                low = middle + 1
            else:
                high = middle
        return low

    def compute(self):
        channels = sorted(self.channels)
        if not channels:
            return
        for variant, entries in enumerate(self.variants):
            samples = [sample for _, sample in entries]
            outputs = prach_model.lane_outputs(samples, [(channel, 0) for channel in channels])
            for channel, carrier_outputs in zip(channels, outputs):
                self.cache[(variant, channel)] = carrier_outputs

    def outputs(self, variant, channel):
        return self.cache[(variant, channel)]

    def nco_outputs(self, variant, channel, word, phase, first_frame):
        """Carrier outputs with the NCO at phase on frame first_frame, adding word on every frame.

        The model's mix counts the phase from frame 0, which holds only while the word has not changed since
        the lane left reset.
        """
        key = (variant, channel)
        if key not in self.rotated:
            samples = [sample for _, sample in self.variants[variant]]
            self.rotated[key] = prach_model.rotate(prach_model.filter_bank_frames(samples), channel)
        y = self.rotated[key]
        frame = np.arange(len(y), dtype=np.int64)
        index = ((phase + (frame - first_frame) * (word & 0xFFFFFFFF)) % (1 << 32)) >> 22
        cos = prach_model.NCO_COS[index]
        sin = prach_model.NCO_SIN[index]
        z = np.empty_like(y)
        z[:, 0] = prach_model.rnd(y[:, 0] * cos + y[:, 1] * sin, 15)
        z[:, 1] = prach_model.rnd(y[:, 1] * cos - y[:, 0] * sin, 15)
        return [(int(i), int(q)) for i, q in prach_model.half_band(z)]


def drop_bounds(samples, period_ps):
    """Fewest and most samples that a burst of lane samples at period_ps can lose.

    x(8m + 8) pops at least FRAME_CYCLES after x(8m), so the core takes at most
    8 samples for each started frame, and the FIFO and the filter bank's
    holding register keep the rest up to their size.
    """
    burst_ns = (samples + 1) * period_ps / 1000.0
    popped = FRAME_SAMPLES * (math.floor(burst_ns / FRAME_CYCLES) + 2)
    low = samples - popped - FIFO_DEPTH - 1
    assert low > 0, (samples, period_ps)
    return low, samples


def drop_guess(samples, period_ps):
    """A guess from 56 cycles a frame, used only to place strobes and order occasions."""
    return round(samples - FRAME_SAMPLES * samples * period_ps / 1000.0 / 56.0 - FIFO_DEPTH - 1)


def last_output_ns(occasion):
    """Estimated time at which an occasion's last sample leaves the merge."""
    return occasion["epoch"].output_ns(occasion["end"] - 1, occasion["carrier"] % CARRIERS_PER_LANE)


class Case:
    """One bench run: its lanes, timed events and the occasions they lead to."""

    def __init__(self, name, periods=LANE_PERIOD_PS, phases=LANE_PHASE_PS):
        self.name = name
        self.lanes = [Lane(index, periods[index], phases[index]) for index in range(LANES)]
        self.events = []
        self.now = 400.0
        self.registers = {}
        self.log = []
        self.figures = False
        self.ready_changes = [(0.0, READY_HIGH, 256)]
        self.core_resets = []
        self.lane_resets = []
        self.strobes = []
        self.tone_limits = (30, 8, 4)
        self.clears = []
        self.all_tones = False
        self.epochs = None
        self.bursts = []
        self.captures = []
        self.status_reads = []
        self.races = []

        # Exact checks need this many samples after a change of k or W, and one window set per carrier and
        # lane epoch, unless window_each gives every occasion its own. With nco_phases, an occasion after a
        # change of W is checked exactly, with the NCO at each of these phases on its first frame.
        self.settled = 14
        self.window_each = False
        self.nco_phases = None

    # scheduling
    def at(self, time_ns):
        assert time_ns >= self.now - 1e-6, (self.name, time_ns, self.now)
        self.now = time_ns

    def event(self, code, *args):
        self.events.append([int(round(self.now)), code] + [int(value) & 0xFFFFFFFF for value in args])

    def write(self, address, data, expect_error=False):
        self.event(EVENT_WRITE, address, data, int(expect_error))
        if not expect_error:
            self.registers.setdefault(address, []).append((self.now, self.now + AHB_STEP_NS, data))
        self.now += AHB_STEP_NS

    def read(self, address, expected, mask=0xFFFFFFFF, expect_error=False):
        """A STATUS read gains the model's bit 8 when the file is written."""
        self.event(EVENT_READ, address, expected, mask, int(expect_error))
        if address == REG_STATUS and not expect_error:
            self.status_reads.append((self.now, self.events[-1]))
        self.now += AHB_STEP_NS

    def wrong_size(self, address, data, write, size):
        self.event(EVENT_WRONG_SIZE, address, data, int(write), size)
        self.now += AHB_STEP_NS

    def write_then_read(self, address, data):
        self.event(EVENT_WRITE_READ, address, data)
        self.registers.setdefault(address, []).append((self.now, self.now + 2 * AHB_STEP_NS, data))
        self.now += 2 * AHB_STEP_NS

    def read_range(self, address, low, high, mask=0xFFFF):
        self.event(EVENT_READ_RANGE, address, low, high, mask)
        self.now += AHB_STEP_NS

    def read_either(self, address, first, second):
        self.event(EVENT_READ_EITHER, address, first, second)
        self.now += AHB_STEP_NS

    def ready(self, mode, threshold=128):
        self.event(EVENT_READY, mode, threshold)
        self.ready_changes.append((self.now, mode, threshold))

    def program(self, carrier, channel, repetitions, offset, shift, nco_word=0, enable=True):
        self.write(reg_ctrl(carrier), ctrl_word(enable, channel, repetitions, offset, shift))
        self.write(reg_nco(carrier), nco_word & 0xFFFFFFFF)

    def setting(self, address, time_ns):
        """Register value at time_ns; every register returns to zero at a core reset."""
        value = 0
        written = 0.0
        for issued, landed, data in self.registers.get(address, []):
            if issued < time_ns < landed:
                raise ValueError(f"{self.name}: write to 0x{address:03x} may land after the strobe at {time_ns} ns")
            if landed <= time_ns:
                value = data
                written = landed
        for start, _ in self.core_resets:
            if written < start <= time_ns:
                value = 0
        return value

    def strobe(self, time_ns):
        """Strobe at the time nearest after time_ns that lies between carrier outputs."""
        strobe_ns, margin = self.best_strobe(time_ns)
        if margin < 25.0:
            raise ValueError(f"{self.name}: strobe near {time_ns} ns is only {margin:.0f} ns from an output")
        if strobe_ns < self.now:
            raise ValueError(f"{self.name}: strobe at {strobe_ns} ns collides with earlier bus traffic")
        self.at(strobe_ns)
        self.event(EVENT_STROBE)
        self.strobes.append(self.now + 1.0)
        self.now += 20.0
        return self.strobes[-1]

    def sweep_strobe(self, due_ns, point):
        """A strobe in a set core cycle: prach_tb samples it on the rising edge 1.5 ns after due_ns.

        Returns, for each lane, its cycle in the lane's output period: the rising edges from the first one after
        the lane edge that captured x(16j + 8) of the lane's latest output j to the strobe's. The event carries
        them for the log.
        """
        self.at(due_ns)
        sampled = due_ns + 1.5
        self.build_epochs(sampled + 200000.0)
        positions = []
        for lane in range(LANES):
            epoch = self.epoch_at(lane, sampled)
            samples = epoch.variants[0]
            captures = [math.floor(epoch.lane.edge_ns(samples[16 * j + 8][0]) - 0.5) + 1.5
                        for j in range(epoch.count_before(sampled) - 2, epoch.count_before(sampled) + 3)]
            positions.append(round(sampled - max(capture for capture in captures if capture <= sampled)))
        self.event(EVENT_SWEEP_STROBE, point, *positions)
        self.strobes.append(sampled)
        self.now += 20.0
        return positions

    def best_strobe(self, time_ns):
        self.build_epochs(time_ns + 200000.0)
        best = None
        for step in range(0, 131):
            candidate = float(math.ceil(time_ns) + step)
            margin = min(self.output_margin(lane, candidate) for lane in range(LANES))
            if best is None or margin > best[1]:
                best = (candidate, margin)
        return best

    def output_margin(self, lane, time_ns):
        epoch = self.epoch_at(lane, time_ns)
        if epoch is None:
            return 1e9
        margin = 1e9
        for index in range(CARRIERS_PER_LANE):
            j = epoch.count_before(time_ns, index)
            margin = min(margin, epoch.output_ns(j, index) - time_ns)
            if j > 0:
                margin = min(margin, time_ns - epoch.output_ns(j - 1, index))
        return margin

    def samples_left(self, carrier, time_ns):
        """Carrier samples still to come in the occasion running at time_ns."""
        self.build_epochs(time_ns + 200000.0)
        carriers, _ = self.simulate(until_ns=time_ns)
        running = carriers[carrier]["running"]
        if running is None:
            return 0
        return running["end"] - running["epoch"].count_before(time_ns, carrier % CARRIERS_PER_LANE)

    def end_of(self, carrier, occasion):
        """Estimated time at which an occasion's last sample leaves the merge."""
        self.build_epochs(self.now + 400000.0)
        _, finished = self.simulate(until_ns=float("inf"))
        entry = [entry for entry in finished if entry["carrier"] == carrier][occasion]
        return last_output_ns(entry)

    def gap_after(self, time_ns, tries=8):
        """The first of time_ns and the 300 ns steps after it near which a strobe finds a gap between outputs."""
        for step in range(tries):
            if self.best_strobe(time_ns + 300.0 * step)[1] >= 25.0:
                return time_ns + 300.0 * step
        raise ValueError(f"{self.name}: no strobe gap in {300.0 * tries:.0f} ns after {time_ns} ns")

    def strobe_point(self, time_ns):
        """The strobe time that strobe() picks near time_ns."""
        return self.best_strobe(time_ns)[0]

    # resets
    def lane_reset(self, lane_index, time_ns, hold_edges=10, pause_edges=40, sample_at_release=True, align=None):
        """Lane reset in traffic; without sample_at_release, valid falls two edges before the release.

        With align, the reset moves up to 15 edges later so that the lane's outputs fall close to those of lane
        align, and strobes still find a gap between the outputs of all lanes.
        """
        lane = self.lanes[lane_index]
        edge = lane.first_edge_after(time_ns)
        if align is not None:
            self.build_epochs(time_ns + 200000.0)
            other = self.epoch_at(align, time_ns)
            output_period = 16 * lane.period_ps / 1000.0

            def distance(candidate):
                first_output = lane.edge_ns(candidate + hold_edges + 1 + pause_edges + 8) + PIPELINE_NS
                lag = (first_output - other.output_ns(other.count_before(first_output))) % output_period
                return min(lag, output_period - lag)

            edge = min(range(edge, edge + 16), key=distance)
        lane.add(edge, LANE_RESET_LOW)
        lane.add(edge + hold_edges, LANE_RESET_HIGH)
        if not sample_at_release:
            lane.add(edge + hold_edges - 2, LANE_VALID_OFF)
        lane.add(edge + hold_edges + 1, LANE_VALID_OFF)
        lane.add(edge + hold_edges + 1 + pause_edges, LANE_VALID_ON)
        self.lane_resets.append((lane_index, lane.edge_ns(edge), edge + hold_edges))

    def core_reset(self, hold_ns, first_address, first_data, pause_ns=600.0, first_read=False):
        """Core reset with traffic running; lanes pause around the release so that x(0) is known.

        The first fabric cycle after the release carries a write of first_data, or with first_read a read that
        must return first_data once the core takes it.
        """
        if first_read:
            self.event(EVENT_CORE_RESET, hold_ns, first_address, first_data, 1)
        else:
            self.event(EVENT_CORE_RESET, hold_ns, first_address, first_data)
        start = math.floor(self.now) + 1.0
        release = start + hold_ns + 6.0
        self.core_resets.append((start, release))
        for lane in self.lanes:
            lane.add(lane.first_edge_after(release - 70.0), LANE_VALID_OFF)
            lane.add(lane.first_edge_after(release + pause_ns), LANE_VALID_ON)
        self.now = release + 300.0
        return release

    def fabric_reset(self, address, data, first_address, first_data, hold_cycles=8):
        """Fabric reset with a write in flight, then a write in the first cycle after release."""
        self.event(EVENT_FABRIC_RESET, 1, address, data, hold_cycles, first_address, first_data)
        landed = self.now + 4.0 * (hold_cycles + 4) + AHB_STEP_NS
        self.registers.setdefault(first_address, []).append((self.now, landed, first_data))
        self.now = landed

    # lane clock bursts and the drop counters
    def burst(self, lane_index, time_ns, samples):
        """Run a lane's clock at FAST_PERIOD_PS for the given number of samples; returns the last edge's time."""
        lane = self.lanes[lane_index]
        first = lane.first_edge_after(time_ns)
        last = first + samples
        lane.add(first, LANE_FAST_ON)
        lane.add(last, LANE_FAST_OFF)
        lane.fast.append((first, last))
        self.bursts.append((lane_index, first, last))
        return lane.edge_ns(last)

    def capture_dropped(self, lane_index, restart):
        """Read DROPPED of a lane within the bounds of its last burst; the bench keeps the value."""
        _, first, last = [burst for burst in self.bursts if burst[0] == lane_index][-1]
        low, high = drop_bounds(last - first, self.lanes[lane_index].fast_period_ps)
        self.event(EVENT_DROPPED_CAPTURE, REG_DROPPED + 4 * lane_index, lane_index, low, high, int(restart))
        self.captures.append((self.now, lane_index, restart))
        self.note(f"lane {lane_index} burst of {last - first} samples loses {low} to {high}")
        self.now += AHB_STEP_NS

    def same_dropped(self, lane_index):
        """Read DROPPED of a lane again; it must not have moved since its capture."""
        self.event(EVENT_DROPPED_SAME, REG_DROPPED + 4 * lane_index, lane_index)
        self.now += AHB_STEP_NS

    # epochs
    def build_epochs(self, end_ns):
        key = (tuple(tuple(lane.program) for lane in self.lanes), tuple(self.core_resets), tuple(self.lane_resets))
        if self.epochs is not None and self.epoch_key == key and self.epoch_end >= end_ns:
            return
        self.epoch_key = key
        self.epoch_end = end_ns
        self.epochs = []
        for lane in self.lanes:
            driven = lane.driven_samples(lane.first_edge_after(end_ns))

            # each cut: (reset start, first accepted edge time, edge whose sample may or may not be taken)
            cuts = [(0.0, CORE_RELEASE_NS, None)]
            cuts += [(start, release, None) for start, release in self.core_resets]
            cuts += [(start, lane.edge_ns(edge), edge) for index, start, edge in self.lane_resets
                     if index == lane.index]
            cuts.sort(key=lambda cut: cut[0])
            epochs = []
            for position, (_, begin, doubtful_edge) in enumerate(cuts):
                stop = cuts[position + 1][0] if position + 1 < len(cuts) else float("inf")
                chosen = [(edge, sample) for edge, _, sample, reset_low in driven
                          if begin - 0.5 <= lane.edge_ns(edge) < stop and not reset_low]
                variants = [chosen]
                if doubtful_edge is not None and chosen and chosen[0][0] == doubtful_edge:
                    variants.append(chosen[1:])
                epoch = Epoch(lane, variants, begin)
                epoch.end_ns = stop
                bursts = [burst for burst in self.bursts if burst[0] == lane.index and
                          begin <= lane.edge_ns(burst[1]) < stop]
                if bursts:
                    assert len(bursts) == 1 and len(variants) == 1, (self.name, lane.index)
                    self.burst_variants(epoch, bursts[0])
                epochs.append(epoch)
            self.epochs.append(epochs)

    def burst_variants(self, epoch, burst):
        """One variant for every number of samples the burst can lose; the nominal guess comes first."""
        _, first, last = burst
        chosen = epoch.variants[0]
        position = next(index for index, (edge, _) in enumerate(chosen) if edge >= first)
        low, high = drop_bounds(last - first, epoch.lane.fast_period_ps)
        guess = min(max(drop_guess(last - first, epoch.lane.fast_period_ps), low), high)
        epoch.drops = [guess] + [lost for lost in range(low, high + 1) if lost != guess]
        epoch.variants = [chosen[:position] + chosen[position + lost:] for lost in epoch.drops]
        epoch.burst = (position, last - first)

    def epoch_at(self, lane, time_ns):
        for epoch in self.epochs[lane]:
            if epoch.start_ns <= time_ns < epoch.end_ns:
                return epoch
        return None

    # occasion control, as the specification states it
    def simulate(self, until_ns):
        carriers = [self.idle_state() for _ in range(CARRIERS)]
        finished = []
        happenings = [(time, "strobe", None) for time in self.strobes if time < until_ns]
        happenings += [(start, "lane_reset", lane) for lane, start, _ in self.lane_resets if start < until_ns]
        happenings += [(start, "core_reset", index) for index, (start, _) in enumerate(self.core_resets)
                       if start < until_ns]
        happenings.sort(key=lambda entry: entry[0])
        happenings.append((until_ns, "stop", None))
        core_epoch = 0
        for time_ns, kind, argument in happenings:
            for carrier in range(CARRIERS):
                self.advance(carriers[carrier], time_ns, finished)
            if kind == "strobe":
                for carrier in range(CARRIERS):
                    self.apply_strobe(carriers[carrier], carrier, time_ns, core_epoch)
            elif kind == "lane_reset":
                for carrier in range(argument * CARRIERS_PER_LANE, (argument + 1) * CARRIERS_PER_LANE):
                    state = carriers[carrier]
                    if state["running"] is not None:
                        state["aborts"].append(time_ns)
                        self.note(f"carrier {carrier} occasion aborted by the lane reset at {time_ns:.0f} ns")
                    state["running"] = None
                    state["pending"] = None
                    state["active"] = None
                    state["nco_used"] = False
            elif kind == "core_reset":
                core_epoch = argument + 1
                for entry in finished:
                    entry.setdefault("core_reset_ns", time_ns)
                carriers = [self.idle_state() for _ in range(CARRIERS)]
        return carriers, finished

    @staticmethod
    def idle_state():
        return {"running": None, "pending": None, "misses": [], "aborts": [], "nco_used": False,
                "changed_at": 0, "active": None}

    def note(self, line):
        if line not in self.log:
            self.log.append(line)

    def advance(self, state, time_ns, finished):
        while state["running"] is not None:
            running = state["running"]
            if last_output_ns(running) >= time_ns:
                return
            finished.append(running)
            pending = state["pending"]
            state["pending"] = None
            state["running"] = pending
            if pending is not None:
                running["follower"] = pending
                self.activate(state, pending, running["end"])

    @staticmethod
    def activate(state, occasion, change_index):
        settings = (occasion["channel"], occasion["nco"])
        if state["active"] != settings:
            state["changed_at"] = change_index
        occasion["changed_at"] = state["changed_at"]
        state["active"] = settings
        if occasion["nco"] != 0:
            state["nco_used"] = True
        occasion["nco_used"] = state["nco_used"]

    def apply_strobe(self, state, carrier, time_ns, core_epoch):
        control = self.setting(reg_ctrl(carrier), time_ns)
        if not control & 1:
            return
        epoch = self.epoch_at(carrier // CARRIERS_PER_LANE, time_ns)
        count = epoch.count_before(time_ns, carrier % CARRIERS_PER_LANE)
        offset = (control >> 16) & 0xFF
        occasion = {"carrier": carrier, "epoch": epoch, "core_epoch": core_epoch,
                    "channel": (control >> 4) & 7, "repetitions": ((control >> 8) & 15) + 1,
                    "shift": min((control >> 24) & 15, 8), "nco": signed32(self.setting(reg_nco(carrier), time_ns)),
                    "start": count + offset, "strobe_ns": time_ns}
        occasion["end"] = occasion["start"] + SYMBOL * occasion["repetitions"]
        if state["running"] is None:
            state["running"] = occasion
            self.activate(state, occasion, count)
            return
        if state["pending"] is None:
            left = state["running"]["end"] - count
            if abs(offset - left) < 3:
                raise ValueError(f"{self.name}: carrier {carrier} strobe at {time_ns} ns is within 3 samples of "
                                 f"the pending rule (offset {offset}, left {left})")
            if offset >= left:
                state["pending"] = occasion
                return
        state["misses"].append(time_ns)
        self.note(f"carrier {carrier} strobe at {time_ns:.0f} ns rejected")

    # transform timing, coarse
    def ready_setting(self, time_ns):
        mode, threshold = READY_HIGH, 256
        for change, new_mode, new_threshold in self.ready_changes:
            if change <= time_ns:
                mode, threshold = new_mode, new_threshold
        return mode, threshold

    def ready_rate(self, time_ns):
        mode, threshold = self.ready_setting(time_ns)
        if mode == READY_LOW:
            return 0.0
        if mode == READY_RANDOM:
            return threshold / 256.0
        return 1.0

    def unload_end(self, start_ns, releases=None):
        """End of an unload from start_ns. A last bin held for a race takes the first of releases, which it
        removes, and the entry's held_ns says when it came to the port."""
        last_change = max(change for change, _, _ in self.ready_changes)
        time_ns = start_ns
        sent = 0.0
        while sent < UNLOAD_CYCLES:
            if sent >= UNLOAD_CYCLES - 1 and self.ready_setting(time_ns)[0] == READY_HOLD_LAST:
                if not releases:
                    return float("inf"), time_ns
                race = releases.pop(0)
                if race < time_ns:
                    raise ValueError(f"{self.name}: race at {race:.0f} ns comes before its last bin ({time_ns:.0f} ns)")
                return race + RACE_NS, time_ns
            rate = self.ready_rate(time_ns)
            if rate == 0.0 and time_ns > last_change:
                return float("inf"), None
            sent += rate
            time_ns += 1.0
        return time_ns, None

    def schedule(self, finished):
        """Pass finished occasions through the transform, oldest first; mark drops and losses."""
        queue = sorted(finished, key=lambda entry: (last_output_ns(entry), entry["carrier"]))
        stage1_free = 0.0
        unload_done = 0.0
        core_epoch = 0
        sent = []
        releases = list(self.races)
        for entry in queue:
            if entry["core_epoch"] != core_epoch:
                core_epoch = entry["core_epoch"]
                stage1_free = 0.0
                unload_done = 0.0
            if entry.get("dropped"):
                continue
            end_ns = last_output_ns(entry) + 20.0
            stage1 = max(end_ns, stage1_free)
            release = stage1 + STAGE_CYCLES
            stage2 = max(release, unload_done)
            stage8_done = stage2 + 7 * STAGE_CYCLES
            unload_done, held = self.unload_end(stage8_done, releases)
            stage1_free = stage8_done
            entry["last_bin_ns"] = unload_done
            entry["stage1_ns"] = stage1
            entry["held_ns"] = held
            entry["turnaround"] = unload_done - stage1
            reset_ns = entry.get("core_reset_ns")
            if reset_ns is not None and unload_done > reset_ns - 500.0:
                if unload_done < reset_ns + 500.0:
                    raise ValueError(f"{self.name}: carrier {entry['carrier']} unloads across the core reset")
                self.note(f"carrier {entry['carrier']} occasion lost in the core reset")
                continue
            follower = entry.get("follower")
            if follower is not None:
                epoch = follower["epoch"]
                index = follower["carrier"] % CARRIERS_PER_LANE
                park_end = epoch.output_ns(follower["start"] + PARK_LIMIT, index)
                parked = max(0, epoch.count_before(release, index) - follower["start"])
                margin = park_end - (release + 3.2 * parked)
                if abs(margin) < 800.0:
                    raise ValueError(f"{self.name}: carrier {entry['carrier']} bank release is {margin:.0f} ns "
                                     "from the park limit")
                if margin < 0:
                    follower["dropped"] = park_end
                    self.note(f"carrier {follower['carrier']} occasion dropped, bank held {-margin:.0f} ns "
                              "past sample 128")
                elif parked > 0:
                    self.note(f"carrier {entry['carrier']} parks {parked} samples")
            sent.append(entry)
        return sent

    # output
    def lane_words(self, words, checked_ns):
        for lane in self.lanes:
            base = LANE_BASE + LANE_STRIDE * lane.index
            words[base] = lane.period_ps
            words[base + 1] = lane.phase_ps
            words[base + 2] = lane.seed
            words[base + 3] = lane.noise_shift
            if lane.fast:
                words[base + 13] = lane.fast_period_ps
            for position, (kind, frequency, amplitude) in enumerate(lane.tones):
                words[base + 4 + 3 * position] = kind
                words[base + 5 + 3 * position] = frequency & 0xFFFFFFFF
                words[base + 6 + 3 * position] = amplitude
            program = sorted(lane.program, key=lambda entry: entry[0])
            assert len(program) < 127
            words[base + 10] = len(program)
            for position, (edge, action) in enumerate(program):
                words[PROGRAM_BASE + PROGRAM_STRIDE * lane.index + 1 + 2 * position] = edge
                words[PROGRAM_BASE + PROGRAM_STRIDE * lane.index + 2 + 2 * position] = action
            driven = lane.driven_samples(lane.first_edge_after(checked_ns))
            driven = [entry for entry in driven if lane.edge_ns(entry[0]) < checked_ns]
            checksum = 0
            for _, index, (in_phase, quadrature), _ in driven:
                value = ((in_phase & 0xFFFF) << 16) | (quadrature & 0xFFFF)
                checksum = (checksum + (value ^ index)) & 0xFFFFFFFF
            words[base + 11] = len(driven)
            words[base + 12] = checksum

    def last_clear(self, address, bit=None):
        times = [time for time, cleared, mask in self.clears if cleared == address and (bit is None or mask >> bit & 1)]
        return max(times, default=-1.0)

    def final_checks(self, carriers, finished, sent):
        """Read back counters and status; W1C and RC clears made by the case are taken into account."""
        core_epoch = len(self.core_resets)
        missed_bits = 0
        aborted_bits = 0
        for carrier in range(CARRIERS):
            state = carriers[carrier]
            misses = list(state["misses"])
            misses += [entry["dropped"] for entry in finished if entry["carrier"] == carrier and
                       entry.get("dropped") and entry["core_epoch"] == core_epoch]
            count = len([entry for entry in sent if entry["carrier"] == carrier and entry["core_epoch"] == core_epoch])
            counted = [time for time in misses if time > self.last_clear(reg_misscount(carrier))]
            self.read(reg_sent(carrier), count, 0xFFFF)
            self.read(reg_misscount(carrier), len(counted), 0xFFFF)
            if any(time > self.last_clear(REG_MISSED, carrier) for time in misses):
                missed_bits |= 1 << carrier
            if any(time > self.last_clear(REG_ABORTED, carrier) for time in state["aborts"]):
                aborted_bits |= 1 << carrier
        self.read(REG_MISSED, missed_bits)
        self.read(REG_ABORTED, aborted_bits)
        self.read(REG_STATUS, 0)
        for lane in range(LANES):
            self.read(REG_DROPPED + 4 * lane, 0, 0xFFFF)
        self.turnaround_checks(sent, core_epoch)

        # counters read zero after a clearing write
        for carrier in range(CARRIERS):
            self.write(reg_sent(carrier), 0)
            self.write(reg_misscount(carrier), 0)
        for carrier in range(CARRIERS):
            self.read(reg_sent(carrier), 0)
            self.read(reg_misscount(carrier), 0)

    def turnaround_checks(self, sent, core_epoch):
        """TURNAROUND against the transform timing of the occasions since the last core reset and the last
        clearing write, then its clear."""
        steady = []
        stalled = False
        cleared = max([landed for _, landed, _ in self.registers.get(REG_TURNAROUND, [])], default=0.0)
        for entry in sent:
            if entry["core_epoch"] != core_epoch or entry["last_bin_ns"] < cleared:
                continue
            start = entry["stage1_ns"]
            changes = [change for change, _, _ in self.ready_changes
                       if start - 1000.0 <= change <= entry["last_bin_ns"]]
            if self.ready_rate(start) == 1.0 and not changes and entry["held_ns"] is None:
                steady.append(entry["last_bin_ns"] - start)
            else:
                stalled = True
        if steady:
            expected = round(max(steady))
            assert expected >= TURNAROUND_CYCLES, (self.name, expected)
            high = 0xFFFF if stalled else expected + TURNAROUND_ABOVE
            self.read_range(REG_TURNAROUND, expected - TURNAROUND_BELOW, high)
            self.note(f"TURNAROUND expected {expected - TURNAROUND_BELOW} to {high}")
        self.write(REG_TURNAROUND, 0)
        self.read(REG_TURNAROUND, 0)

    def clear(self, address, mask=0xFFFFFFFF):
        self.clears.append((self.now + AHB_STEP_NS / 2, address, mask))
        self.write(address, mask)

    # STATUS bit 8 and the races that time its event against an access
    def race(self, write, address, data, mask, cycles, sweep):
        """Release the held last bin cycles core cycles after the address phase of a read or a write."""
        self.event(EVENT_RACE, int(write), address, data, mask, cycles, sweep)
        self.races.append(self.now)
        steps = 2 if write else 1
        if write:
            self.registers.setdefault(address, []).append((self.now, self.now + steps * AHB_STEP_NS, data))
        self.now += steps * AHB_STEP_NS

    def scheduled(self):
        """Occasions through the transform as the case stands."""
        self.build_epochs(self.now + 400000.0)
        _, finished = self.simulate(until_ns=float("inf"))
        return self.schedule(finished)

    def budget_edge(self, cycles):
        """Release the held last bin of an occasion cycles core cycles after its first bin."""
        held = self.held_occasion()
        first_bin = held["held_ns"] - 138.0
        self.at(max(self.now, held["held_ns"] - 100.0))
        self.event(EVENT_BUDGET, cycles)
        self.races.append(first_bin + cycles - RACE_NS)
        self.now = max(self.now, first_bin + cycles) + 2 * AHB_STEP_NS

    def held_occasion(self):
        """The next occasion that waits on the port with its last bin for a race."""
        waiting = [entry for entry in self.scheduled() if entry["held_ns"] is not None and
                   entry["last_bin_ns"] == float("inf")]
        assert waiting, (self.name, self.now)
        return waiting[0]

    def late_ends(self, sent):
        """Ends of occasions that set bit 8, each (earliest, latest, certain); certain is False where the
        turnaround lies too close to the budget."""
        ends = []
        for entry in sent:
            turnaround = entry["turnaround"]
            if turnaround < TURNAROUND_BUDGET - LATE_MARGIN or entry["last_bin_ns"] == float("inf"):
                continue
            certain = turnaround > TURNAROUND_BUDGET + LATE_MARGIN
            if entry["held_ns"] is not None:
                ends.append((entry["last_bin_ns"] - RACE_NS, entry["last_bin_ns"], certain))
            else:
                ends.append((entry["last_bin_ns"] - LATE_SLACK_NS, entry["last_bin_ns"] + LATE_SLACK_NS, certain))
        return ends

    def status_late(self, sent, time_ns):
        """Bit 8 as a STATUS read at time_ns finds it, after the last core reset and the last write of a one to it."""
        resets = [start for start, _ in self.core_resets if start <= time_ns]
        since = max(resets, default=0.0)
        clears = [(issued, landed) for issued, landed, data in self.registers.get(REG_STATUS, [])
                  if data & STATUS_LATE and landed <= time_ns and issued >= since]
        issued, landed = max(clears, key=lambda clear: clear[1], default=(since, since))
        doubtful = []
        for earliest, latest, certain in self.late_ends(sent):
            if latest < issued or latest < since or earliest > time_ns + AHB_STEP_NS:
                continue
            if earliest > landed and latest < time_ns and certain:
                return STATUS_LATE
            doubtful.append(earliest)
        if doubtful:
            raise ValueError(f"{self.name}: STATUS read at {time_ns:.0f} ns is too close to call for bit 8 "
                             f"(occasion ends from {min(doubtful):.0f} ns)")
        return 0

    def write_file(self):
        self.build_epochs(self.now + 200000.0)
        carriers, finished = self.simulate(until_ns=float("inf"))
        sent = self.schedule(finished)
        self.finished = finished
        self.at(max([self.now] + [entry["last_bin_ns"] + 2000.0 for entry in sent]))
        if self.figures:
            self.event(EVENT_FIGURES)
            self.now += 6 * AHB_STEP_NS
        checked_ns = self.now
        self.final_checks(carriers, finished, sent)
        if TURNAROUND_LATE:
            for time_ns, entry in self.status_reads:
                entry[3] |= self.status_late(sent, time_ns)
        self.event(EVENT_END)
        end_ns = self.now + 1000.0
        words = {0: MAGIC, 1: 1, 4: int(end_ns), 5: int(PIPELINE_NS)}
        self.lane_words(words, checked_ns)

        # events, with the slot table moved up behind a long list
        self.events.sort(key=lambda entry: entry[0])
        slot_base = SLOT_BASE
        if len(self.events) > MAX_EVENTS:
            slot_base = EVENT_BASE + EVENT_STRIDE * len(self.events)
            words[6] = slot_base
        words[2] = len(self.events)
        for position, entry in enumerate(self.events):
            for offset, value in enumerate(entry):
                words[EVENT_BASE + EVENT_STRIDE * position + offset] = value & 0xFFFFFFFF

        # model outputs, one call per lane epoch
        for entry in sent:
            entry["epoch"].channels.add(entry["channel"])
        for lanes in self.epochs:
            for epoch in lanes:
                epoch.compute()

        # occasions in the order they end
        slots = sorted(sent, key=lambda entry: (last_output_ns(entry), entry["carrier"]))
        words[3] = len(slots)
        sequence = {}
        groups = {}
        next_bin = max(BIN_BASE, slot_base + SLOT_STRIDE * len(slots))
        for slot, entry in enumerate(slots):
            carrier = entry["carrier"]
            seq = sequence.get(carrier, 0)
            sequence[carrier] = seq + 1
            assert seq < BENCH_MAX_SEQ, (self.name, carrier)
            epoch = entry["epoch"]
            group = groups.setdefault(slot if self.window_each else (carrier, id(epoch)), len(groups))
            assert group < BENCH_MAX_GROUPS, self.name
            phases = [None]
            if entry["nco_used"] and self.nco_phases:
                phases = self.nco_phases
            exact = ((phases != [None] or not entry["nco_used"]) and entry["start"] - entry["changed_at"] >= self.settled
                     and not self.all_tones)
            kind = SLOT_EXACT if exact else SLOT_TONE
            if exact and phases != [None]:
                kind = SLOT_NCO
            if epoch.drops is not None:
                if not exact:
                    raise ValueError(f"{self.name}: carrier {carrier} occasion {seq} after a burst must be exact")
                kind = SLOT_DROPS
            tones = self.lanes[carrier // CARRIERS_PER_LANE].tones
            if kind == SLOT_TONE and (not tones or any(tone[0] == TONE_SQUARE for tone in tones)):
                raise ValueError(f"{self.name}: carrier {carrier} occasion {seq} can be checked neither exactly "
                                 "nor by a tone")
            base = slot_base + SLOT_STRIDE * slot
            words[base + 0] = carrier
            words[base + 1] = seq
            words[base + 2] = kind
            words[base + 3] = group
            words[base + 4] = entry["start"]
            words[base + 5] = entry["repetitions"]
            words[base + 6] = entry["shift"]
            words[base + 7] = entry["channel"]
            words[base + 8] = entry["nco"] & 0xFFFFFFFF
            words[base + 10] = next_bin
            words[base + 11] = int(last_output_ns(entry))
            words[base + 12], words[base + 13], words[base + 14] = self.tone_limits
            candidates = [(variant, delta, phase) for phase in phases for variant in range(len(epoch.variants))
                          for delta in WINDOW_DELTAS]
            if kind == SLOT_TONE:
                candidates = [(0, 0, None)]

            # A loss of 16 samples moves the window by one output, as a strobe one output late would, so a
            # burst is checked only with the strobe ahead of it and without the neighbouring windows.
            if kind == SLOT_DROPS:
                burst_edge = epoch.variants[0][epoch.burst[0]][0]
                if entry["strobe_ns"] > epoch.lane.edge_ns(burst_edge) - 100.0:
                    raise ValueError(f"{self.name}: carrier {carrier} strobe is not ahead of the lane burst")
                if 16 * entry["start"] - OUTPUT_REACH < epoch.burst[0] + epoch.burst[1] + 32:
                    raise ValueError(f"{self.name}: carrier {carrier} window starts inside the lane burst's reach")
                candidates = [(epoch.drops.index(lost), 0, None) for lost in sorted(epoch.drops)]
                words[base + 15] = min(epoch.drops)
                windows = set()
            words[base + 9] = len(candidates)
            for position, (variant, delta, phase) in enumerate(candidates):
                first = entry["start"] + delta
                last = first + SYMBOL * entry["repetitions"] - 1
                if position < SLOT_STRIDE - 16:
                    words[base + 16 + position] = int(epoch.capture_ns(last, variant))
                if kind == SLOT_TONE:
                    continue
                if phase is None:
                    outputs = epoch.outputs(variant, entry["channel"])
                else:
                    outputs = epoch.nco_outputs(variant, entry["channel"], entry["nco"], phase, 2 * first - 21)
                if first < 0 or last >= len(outputs):
                    raise ValueError(f"{self.name}: window of carrier {carrier} runs past the samples")
                bins = prach_model.occasion_bins(outputs, first, entry["repetitions"], entry["shift"])
                if kind == SLOT_DROPS:
                    if tuple(bins) in windows:
                        raise ValueError(f"{self.name}: carrier {carrier} gives one window for two losses")
                    windows.add(tuple(bins))
                for index, (in_phase, quadrature) in enumerate(bins):
                    words[next_bin + index] = ((in_phase & 0xFFFF) << 16) | (quadrature & 0xFFFF)
                if position == len(candidates) // 2:
                    entry["bins"] = bins
                next_bin += 139
            assert next_bin <= CASE_WORDS, self.name
            self.note(f"carrier {carrier} occasion {seq}: {'exact' if exact else 'tone'}, start {entry['start']}, "
                      f"R {entry['repetitions']}, S {entry['shift']}, k {entry['channel']}, W {entry['nco']}")
        self.sent = slots

        path = os.path.join(OUT_DIR, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write(f"// Generated by {GENERATOR} for the {self.name} run; do not edit.\n")
            previous = None
            for address in sorted(words):
                if previous is None or address != previous + 1:
                    handle.write(f"@{address:x}\n")
                handle.write(f"{words[address] & 0xFFFFFFFF:08x}\n")
                previous = address
        print(f"{self.name}: {len(slots)} occasions, {end_ns / 1000.0:.1f} us")
        for line in self.log:
            print("  " + line)


def program_all(case, settings):
    for carrier, (channel, repetitions, offset, shift, nco_word) in enumerate(settings):
        if channel is not None:
            case.program(carrier, channel, repetitions, offset, shift, nco_word)


def noise_lanes(case, shift):
    for lane in case.lanes:
        lane.noise_shift = shift


def strobe_again(case, before_end, gap, settings, reference=0, occasion=0):
    """Strobe before_end samples ahead of an occasion's end; each new window starts gap samples after the old."""
    time_ns = case.strobe_point(case.end_of(reference, occasion) - before_end * CARRIER_SAMPLE_NS)
    case.at(time_ns - len(settings) * AHB_STEP_NS - 300.0)
    for carrier, (channel, repetitions, shift) in settings.items():
        offset = case.samples_left(carrier, time_ns + 1.0) + gap
        case.write(reg_ctrl(carrier), ctrl_word(True, channel, repetitions, offset, shift))
    case.strobe(time_ns)


# channel index k of each carrier, by carriers per lane
CHANNELS_BY_COUNT = {
    1: [0, 2, 1, 6],
    2: [0, 2, 1, 6, 3, 5, 4, 7],
    3: [0, 2, 5, 1, 6, 3, 3, 7, 0, 4, 1, 6],
}
CHANNELS = CHANNELS_BY_COUNT[PLANNED_CARRIERS_PER_LANE]

# runs written for every carrier count; the rest need two carriers per lane
RANGE_CASES = ("workload", "reset_lane", "strobe_reject")


def standard_case(name, **lane_clocks):
    case = Case(name, **lane_clocks)
    noise_lanes(case, 1)
    case.lanes[0].tones = [(TONE_QUARTER, 1, 4000)]
    case.lanes[2].tones = [(TONE_QUARTER, 3, 3000)]
    return case


def start_spread():
    """Samples between the first starts of neighbouring carriers.

    Occasions that end together queue for the transform, and the last bank in the queue must be released before
    its next occasion reaches sample 128. Eight carriers leave 0.8 us of that, twelve would miss it by 8 us, so
    at twelve the starts are spread by the samples of about one turnaround a carrier.
    """
    if (CARRIERS - 1) * TURNAROUND_CYCLES < PARK_LIMIT * CARRIER_SAMPLE_NS:
        return 0
    return int(TURNAROUND_CYCLES / CARRIER_SAMPLE_NS)


def case_workload():
    case = standard_case("workload")
    case.figures = True
    spread = start_spread()
    program_all(case, [(channel, 1, 16 + spread * carrier, 8, 0) for carrier, channel in enumerate(CHANNELS)])
    case.read(REG_ID, MAGIC)
    case.read(REG_PARAMS, CARRIERS_PER_LANE | CARRIERS << 8)
    case.strobe(case.now + 500.0)
    settings = {carrier: (CHANNELS[carrier], 1, 8) for carrier in range(CARRIERS)}
    strobe_again(case, 4, 3, settings, occasion=0)
    strobe_again(case, 4, 3, settings, occasion=1)
    case.write_file()


def case_reset_core():
    case = standard_case("reset_core")
    program_all(case, [(channel, 1, 16, 8, 0) for channel in CHANNELS])
    case.strobe(case.now + 500.0)
    settings = {carrier: (CHANNELS[carrier], 1, 8) for carrier in range(CARRIERS)}
    strobe_again(case, 4, 3, settings, occasion=0)

    # hold the formatter so that the first occasion sits on the port when the reset comes
    end = case.end_of(0, 0)
    case.ready(READY_LOW)

    # NCO words written now belong to no occasion, and the reset must clear them
    for carrier in range(CARRIERS):
        case.write(reg_nco(carrier), 0x1111_1111 * (carrier + 1) ^ 0x8000_0001)
    for carrier in range(CARRIERS):
        case.read(reg_nco(carrier), 0x1111_1111 * (carrier + 1) ^ 0x8000_0001)
    case.at(max(case.now, end + 4000.0))
    release = case.core_reset(400, reg_ctrl(3), ctrl_word(True, 6, 1, 20, 7))
    case.ready(READY_HIGH)

    # settings and status are back to zero
    case.at(release + 1000.0)
    case.event(EVENT_FIRST_ACCESS_CHECK)
    case.now += AHB_STEP_NS
    for carrier in range(CARRIERS):
        if carrier != 3:
            case.read(reg_ctrl(carrier), 0)
        case.read(reg_nco(carrier), 0)
    for address in (reg_sent(0), reg_misscount(0), REG_MISSED, REG_TURNAROUND, REG_STATUS):
        case.read(address, 0)
    case.read(REG_ID, MAGIC)
    if TURNAROUND_LATE:
        late_reset(case)

    # a fresh start after the reset
    program_all(case, [(channel, 1, 16, 8, 0) for channel in CHANNELS])
    case.strobe(case.now + 500.0)
    case.write_file()


def late_reset(case):
    """A second core reset in traffic, with STATUS bit 8 set before it and read in the first cycle after it.

    The first occasion is late because fmt_ready falls for 1.5 us in its unload, and the second waits on the
    port when the reset comes.
    """
    program_all(case, [(channel, 1, 16, 8, 0) for channel in CHANNELS])
    start = case.strobe(case.now + 500.0)
    first = min([entry for entry in case.scheduled() if entry["strobe_ns"] == start],
                key=lambda entry: entry["stage1_ns"])
    unload = first["stage1_ns"] + 8 * STAGE_CYCLES
    case.at(unload + 20.0)
    case.ready(READY_LOW)
    case.at(unload + 1520.0)
    case.ready(READY_HIGH)
    case.at(unload + 1900.0)
    case.ready(READY_LOW)
    case.at(unload + 3000.0)
    case.read(REG_STATUS, 0)
    case.at(unload + 5000.0)
    release = case.core_reset(400, REG_STATUS, 0, first_read=True)
    case.ready(READY_HIGH)
    case.at(release + 1000.0)
    case.read(REG_STATUS, 0)
    case.read(REG_TURNAROUND, 0)


def case_reset_lane():
    case = standard_case("reset_lane")
    program_all(case, [(channel, 1, 16, 8, 0) for channel in CHANNELS])
    case.strobe(case.now + 500.0)
    settings = {carrier: (CHANNELS[carrier], 1, 8) for carrier in range(CARRIERS)}
    strobe_again(case, 4, 3, settings, occasion=0)

    # Each lane resets in turn while its first banks wait for the transform and its next occasions collect. At
    # three carriers per lane the outputs of four lanes out of step leave no gap for a strobe, so there the
    # later lanes restart in step with lane 2.
    end = case.end_of(0, 0)
    align = 2 if CARRIERS_PER_LANE > 2 else None
    for position, lane in enumerate((2, 0, 1, 3)):
        case.lane_reset(lane, end + 2000.0 + 400.0 * position, align=align if position else None)
    every_carrier = (1 << CARRIERS) - 1
    cleared = 1 << (CARRIERS // 2)
    case.at(end + 4000.0)
    case.read(REG_ABORTED, every_carrier)
    case.clear(REG_ABORTED, cleared)
    case.read(REG_ABORTED, every_carrier & ~cleared)

    # the next strobe starts every carrier but those of lane 3
    for carrier in range(CARRIERS):
        enable = carrier // CARRIERS_PER_LANE != 3
        case.write(reg_ctrl(carrier), ctrl_word(enable, CHANNELS[carrier], 1, 16, 8))
    case.strobe(case.now + 300.0)

    # Once lane 0 has collected, lanes 0 and 3 reset again for the FIFO overflow steps. Valid is low at their
    # release, because a sample at the release edge may or may not be taken and would move a window by one
    # sample, like one more lost sample.
    lane0_last = CARRIERS_PER_LANE - 1
    last = CARRIERS - 1
    case.at(case.end_of(lane0_last, 1) + 1000.0)
    for carrier in range(1, last):
        case.write(reg_ctrl(carrier), ctrl_word(False, CHANNELS[carrier], 1, 16, 8))
    case.write(reg_ctrl(0), ctrl_word(True, CHANNELS[0], 1, 40, 8))
    case.write(reg_ctrl(last), ctrl_word(True, CHANNELS[last], 1, 64, 8))
    case.lane_reset(0, case.now, sample_at_release=False, align=1)
    case.lane_reset(3, case.now, sample_at_release=False, align=1)

    # the first carrier on lane 0 and the last on lane 3 are strobed ahead of their lanes' bursts
    case.at(case.now + 500.0)
    start = case.strobe(case.now + 300.0)

    # lane 0 loses samples at the crossing, and only its FIFO drop bit rises
    end = case.burst(0, start + 300.0, 128)
    case.at(end + 500.0)
    case.read(REG_STATUS, 0x01)
    case.capture_dropped(0, restart=True)
    for lane in (1, 2, 3):
        case.read(REG_DROPPED + 4 * lane, 0, 0xFFFF)

    # a longer burst on lane 3, and both bits stay set until a one is written to them
    end = case.burst(3, case.now + 100.0, 160)
    case.at(end + 500.0)
    case.read(REG_STATUS, 0x09)
    case.capture_dropped(3, restart=True)
    case.same_dropped(0)
    case.write(REG_STATUS, 0x0)
    case.read(REG_STATUS, 0x09)
    case.write(REG_STATUS, 0xFFFF_FFF6)
    case.read(REG_STATUS, 0x09)
    case.write(REG_STATUS, 0x1)
    case.read(REG_STATUS, 0x08)
    case.write(REG_DROPPED, 0x0)
    case.read(REG_DROPPED, 0, 0xFFFF)
    case.same_dropped(3)
    case.write(REG_STATUS, 0x8)
    case.read(REG_STATUS, 0)
    case.write(REG_DROPPED + 12, 0xFFFF_FFFF)
    case.read(REG_DROPPED + 12, 0, 0xFFFF)

    # Lane 0 resets once carrier 0 has collected. Samples that it discards in reset are not counted, and the
    # sample numbers start again, so a second burst is measured on its own by the lane's last carrier (carrier 0
    # again at one carrier per lane). At three carriers per lane, lane 3's burst has left its outputs out of step
    # with lanes 1 and 2, so that no strobe finds a gap, and lane 3 restarts too once its own carrier has
    # collected.
    collected = case.end_of(0, 2)
    if CARRIERS_PER_LANE > 2:
        collected = max(collected, case.end_of(last, 1))
    case.at(collected + 1000.0)
    case.lane_reset(0, case.now, sample_at_release=False, align=1)
    if CARRIERS_PER_LANE > 2:
        case.lane_reset(3, case.now, sample_at_release=False, align=1)
    case.write(reg_ctrl(0), ctrl_word(False, CHANNELS[0], 1, 40, 8))
    case.write(reg_ctrl(last), ctrl_word(False, CHANNELS[last], 1, 64, 8))
    case.write(reg_ctrl(lane0_last), ctrl_word(True, CHANNELS[lane0_last], 1, 40, 8))
    case.read(REG_STATUS, 0)
    case.read(REG_DROPPED, 0, 0xFFFF)
    start = case.strobe(case.now + 100.0)
    end = case.burst(0, start + 300.0, 96)
    case.at(end + 500.0)
    case.read(REG_STATUS, 0x01)
    case.capture_dropped(0, restart=True)
    case.write(REG_STATUS, 0x1)
    case.read(REG_STATUS, 0)
    case.write(REG_DROPPED, 0x0)
    case.read(REG_DROPPED, 0, 0xFFFF)
    case.write_file()

    # each occasion after a burst is checked after its own burst's capture and well before the next one on its lane
    bursts = [entry for entry in case.sent if entry["epoch"].drops is not None]
    assert len(bursts) == 3, [entry["carrier"] for entry in bursts]
    for entry in bursts:
        lane = entry["carrier"] // CARRIERS_PER_LANE
        captures = [(time, restart) for time, index, restart in case.captures if index == lane]
        own = [restart for time, restart in captures if entry["strobe_ns"] < time < entry["last_bin_ns"]]
        later = [time for time, _ in captures if time > entry["last_bin_ns"]]
        assert own == [True], (entry["carrier"], captures, entry["last_bin_ns"])
        assert all(time > entry["last_bin_ns"] + 1000.0 for time in later), (entry["carrier"], later)


def case_reset_fabric():
    case = standard_case("reset_fabric")
    program_all(case, [(channel, 1, 16, 8, 0) for channel in CHANNELS[:7]] + [(None, 0, 0, 0, 0)])
    start = case.strobe(case.now + 500.0)

    # an NCO write is in flight when the reset comes; carrier 7 is set up in the first cycle after it
    case.at(start + 5000.0)
    first = ctrl_word(True, CHANNELS[7], 1, 16, 8)
    case.fabric_reset(reg_nco(5), 0x00AB_CDEF, reg_ctrl(7), first)
    case.read_either(reg_nco(5), 0, 0x00AB_CDEF)
    case.read(reg_ctrl(7), first)
    for carrier in range(7):
        case.read(reg_ctrl(carrier), ctrl_word(True, CHANNELS[carrier], 1, 16, 8))
    case.write(reg_nco(5), 0)

    # sizes other than a word get ERROR and change nothing; unlisted and read-only addresses ignore writes
    case.wrong_size(reg_ctrl(6), 0, True, 0)
    case.wrong_size(reg_ctrl(6), 0, True, 1)
    case.wrong_size(reg_ctrl(6), 0, False, 1)
    case.read(reg_ctrl(6), ctrl_word(True, CHANNELS[6], 1, 16, 8))
    case.write(0x00C, 0xFFFFFFFF)
    case.read(0x00C, 0)
    case.write(REG_ID, 0)
    case.read(REG_ID, MAGIC)
    case.write(REG_PARAMS, 0)
    case.read(REG_PARAMS, CARRIERS_PER_LANE | CARRIERS << 8)
    case.write_then_read(reg_nco(6), 0x1357_9BDF)
    case.write_then_read(reg_nco(6), 0)

    # carriers 0 to 6 are collecting, so only carrier 7 starts
    case.strobe(case.now + 300.0)
    case.write_file()


def case_backpressure():
    case = standard_case("backpressure")
    program_all(case, [(channel, 1, 16 + 8 * carrier, 8, 0) for carrier, channel in enumerate(CHANNELS)])
    case.ready(READY_RANDOM, 128)
    case.strobe(case.now + 500.0)
    settings = {carrier: (CHANNELS[carrier], 1, 8) for carrier in range(CARRIERS)}
    strobe_again(case, 4, 3, settings, occasion=0)

    # A stall of 40 us, with the third strobe inside it, holds the banks of carriers 2 to 7 past sample 128
    # of their next occasions. Carriers 0 and 1 pass stage 1 before the stall, but their next banks then wait
    # behind the others long enough to drop the occasion after that, so every carrier drops one.
    end = case.end_of(0, 0)
    case.at(end + 1000.0)
    case.ready(READY_LOW)
    strobe_again(case, 4, 3, settings, occasion=1)
    case.at(end + 41000.0)
    case.ready(READY_RANDOM, 128)
    if TURNAROUND_LATE:
        late_status(case)
    case.write_file()
    dropped = {entry["carrier"] for entry in case.finished if entry.get("dropped")}
    assert dropped == set(range(CARRIERS)), f"backpressure: drops only on carriers {sorted(dropped)}"


# Races of the TURNAROUND_LATE design, run in order: the TURNAROUND read and clearing write that give the
# reference, then the STATUS read and write of bit 8. Each is (write, address, data, mask, first offset, count),
# and the offsets are core cycles from the access's address phase to the release of the last bin.
RACE_SWEEPS = [
    (False, REG_TURNAROUND, 0, 0xFFFF, 6, 3),
    (True, REG_TURNAROUND, 0, 0xFFFF, 7, 3),
    (False, REG_STATUS, 0, STATUS_LATE, 5, 4),
    (True, REG_STATUS, STATUS_LATE, STATUS_LATE, 6, 4),
]


def late_status(case):
    """STATUS bit 8 after the stall, its W1C clear, and the races of its event against a read and a clear."""
    case.ready(READY_HIGH)
    case.at(max(entry["last_bin_ns"] for entry in case.scheduled()) + 2000.0)
    case.read(REG_STATUS, 0)
    case.write(REG_STATUS, 0)
    case.read(REG_STATUS, 0)
    case.write(REG_STATUS, ~STATUS_LATE)
    case.read(REG_STATUS, 0)
    case.clear(REG_STATUS, STATUS_LATE)
    case.read(REG_STATUS, 0)

    # a strobe of every carrier for each round: the budget edge, then seven races
    races = [(sweep, write, address, data, mask, first + step)
             for sweep, (write, address, data, mask, first, count) in enumerate(RACE_SWEEPS)
             for step in range(count)]
    per_round = CARRIERS - 1
    for round_index, round_start in enumerate(range(0, len(races), per_round)):
        program_all(case, [(channel, 1, 16, 8, 0) for channel in CHANNELS])
        case.ready(READY_HOLD_LAST)
        case.strobe(case.gap_after(case.now + 500.0))

        # the first occasion ends exactly on the budget in the first round, and one cycle past it in the second
        case.write(REG_TURNAROUND, 0)
        case.clear(REG_STATUS, STATUS_LATE)
        case.budget_edge(BUDGET_EDGE_CYCLES + round_index)
        case.clear(REG_STATUS, STATUS_LATE)
        for sweep, write, address, data, mask, cycles in races[round_start:round_start + per_round]:
            held = case.held_occasion()
            due = max(held["held_ns"] + 200.0, held["stage1_ns"] + TURNAROUND_BUDGET + 2 * LATE_MARGIN)
            if address == REG_TURNAROUND and not write:
                case.at(max(case.now, due - AHB_STEP_NS))
                case.write(REG_TURNAROUND, 0)
            case.at(max(case.now, due))
            case.race(write, address, data, mask, cycles, sweep)
            case.clear(REG_STATUS, STATUS_LATE)
        case.read(REG_STATUS, 0)
        case.ready(READY_HIGH)
    case.event(EVENT_RACE_CHECK, 0, 1, 2, 3)
    case.event(EVENT_BUDGET_CHECK)
    case.now += AHB_STEP_NS


def case_r1_tones():
    case = Case("r1_tones")
    case.all_tones = True
    case.tone_limits = (30, 8, 4)
    case.lanes[0].tones = [(TONE_REAL, 16_360_000, 16000)]
    case.lanes[1].tones = [(TONE_REAL, -16_360_000, 16000)]
    case.lanes[2].tones = [(TONE_REAL, 16_260_000, 12000)]
    case.lanes[3].tones = [(TONE_REAL, -16_260_000, 12000)]
    program_all(case, [
        (1, 1, 32, 8, NCO_ONE_MHZ),
        (7, 1, 32, 8, -NCO_ONE_MHZ),
        (7, 2, 32, 7, -NCO_ONE_MHZ),
        (1, 1, 32, 8, NCO_ONE_MHZ),
        (1, 1, 32, 8, NCO_600_KHZ),
        (1, 1, 32, 8, 0),
        (7, 2, 32, 6, -NCO_600_KHZ),
        (7, 1, 32, 8, 0),
    ])
    case.strobe(case.now + 500.0)
    case.write_file()


def tone_lanes(case):
    case.tone_limits = (30, 50, 40)
    for lane in case.lanes:
        lane.noise_shift = 5
        lane.tones = [(TONE_QUARTER, 1, 18000), (TONE_QUARTER, 3, 10000)]


def case_r5_midwrite():
    case = Case("r5_midwrite")
    tone_lanes(case)
    program_all(case, [(2, 1, 16, 7, 0), (6, 1, 16, 8, 0), (2, 1, 16, 7, 0), (6, 1, 16, 8, 0),
                       (2, 2, 16, 6, 0), (6, 1, 16, 8, 0), (0, 1, 16, 8, 0), (2, 2, 16, 6, 0)])
    start = case.strobe(case.now + 500.0)

    # R, channel and NCO word rewritten halfway through the occasion
    case.at(start + 17000.0)
    program_all(case, [(6, 1, 16, 8, 0), (2, 1, 16, 8, 0), (2, 1, 16, 8, NCO_600_KHZ), (6, 1, 16, 8, -NCO_600_KHZ),
                       (2, 1, 16, 7, 0), (6, 2, 16, 7, 0), (0, 1, 16, 8, 0), (2, 1, 16, 7, 0)])

    # the next strobe, after the end, starts occasions with the new settings
    case.strobe(case.end_of(4, 0) + 1000.0)
    case.write_file()


def case_pending_retune():
    case = Case("pending_retune")
    tone_lanes(case)
    program_all(case, [(2, 1, 16, 8, 0), (6, 1, 16, 8, 0), (2, 1, 16, 7, 0), (6, 1, 16, 8, 0),
                       (2, 1, 16, 7, 0), (6, 1, 16, 8, 0), (0, 1, 16, 8, 0), (2, 1, 16, 7, 0)])
    case.strobe(case.now + 500.0)

    # new channel, NCO words and R of 3 or 4, then a strobe 100 samples before the end leaves a start pending
    after = [(6, 3, 6, 0), (2, 4, 6, 0), (2, 3, 6, NCO_600_KHZ), (6, 4, 6, -NCO_600_KHZ),
             (6, 3, 4, 0), (2, 4, 5, 0), (2, 3, 5, 0), (0, 4, 6, 0)]
    time_ns = case.strobe_point(case.end_of(0, 0) - 100 * CARRIER_SAMPLE_NS)
    case.at(time_ns - 2 * CARRIERS * AHB_STEP_NS - 300.0)
    for carrier, (channel, repetitions, shift, nco_word) in enumerate(after):
        offset = case.samples_left(carrier, time_ns + 1.0) + 16
        case.program(carrier, channel, repetitions, offset, shift, nco_word)
    case.strobe(time_ns)

    # writes after the strobe belong to no occasion here
    for carrier in range(CARRIERS):
        case.program(carrier, 3, 16, 255, 0, 12345)
    case.write_file()


def case_shift_sat():
    case = Case("shift_sat")
    tone_lanes(case)

    # R = 2 doubles the 18000 tone on channel 2, so shifts of 8 and above saturate
    program_all(case, [(2, 2, 16, 8, 0), (6, 2, 16, 7, 0), (2, 2, 16, 6, 0), (6, 2, 16, 5, 0),
                       (2, 2, 16, 4, 0), (6, 2, 16, 3, 0), (2, 2, 16, 7, 0), (2, 2, 16, 15, 0)])
    case.strobe(case.now + 500.0)
    settings = {0: (2, 1, 0), 1: (6, 1, 1), 2: (2, 1, 2), 3: (6, 1, 8), 4: (2, 1, 1), 5: (6, 1, 0),
                6: (2, 1, 5), 7: (2, 1, 9)}
    strobe_again(case, 4, 3, settings, occasion=0)
    case.write_file()
    saturated = [value for entry in case.sent if entry["carrier"] in (0, 7) and entry["repetitions"] == 2
                 for pair in entry["bins"] for value in pair if value in (32767, -32768)]
    assert saturated, "shift_sat: no saturated bin"


def case_r6_aligned():
    case = standard_case("r6_aligned", periods=[8138] * 4, phases=[2000] * 4)

    # the filter overshoot on a full-scale square wave saturates the half-band output of carrier 0
    case.lanes[0].noise_shift = 6
    case.lanes[0].tones = [(TONE_SQUARE, 32, 30000)]
    program_all(case, [(channel, 1, 16, 8, 0) for channel in CHANNELS])
    case.strobe(case.now + 500.0)
    case.write_file()


def case_r7_image():
    case = Case("r7_image")
    case.all_tones = True
    case.tone_limits = (30, 4, 3)
    edge = 3_500_000
    centre = 30_720_000
    band_edge = 69 * 30_000

    # interferers on the images of the carrier centre (bin 0) and of its outer band edge (bin 69 or 187)
    case.lanes[0].tones = [(TONE_REAL, centre + edge, 16000)]
    case.lanes[1].tones = [(TONE_REAL, centre + edge - 15_360_000, 16000),
                           (TONE_REAL, centre + edge + band_edge - 15_360_000, 16000)]
    case.lanes[2].tones = [(TONE_REAL, -centre - edge, 16000)]
    case.lanes[3].tones = [(TONE_REAL, -centre - edge + 15_360_000, 16000),
                           (TONE_REAL, -centre - edge - band_edge + 15_360_000, 16000)]
    program_all(case, [
        (2, 1, 16, 8, NCO_3500_KHZ),
        (1, 1, 16, 8, NCO_3500_KHZ),
        (2, 1, 16, 8, NCO_3500_KHZ),
        (1, 1, 16, 8, NCO_3500_KHZ),
        (6, 1, 16, 8, -NCO_3500_KHZ),
        (7, 1, 16, 8, -NCO_3500_KHZ),
        (6, 1, 16, 8, -NCO_3500_KHZ),
        (7, 1, 16, 8, -NCO_3500_KHZ),
    ])
    case.strobe(case.now + 500.0)
    case.write_file()


def case_strobe_reject():
    case = standard_case("strobe_reject")
    spread = start_spread()
    program_all(case, [(channel, 1, 16 + spread * carrier, 8, 0) for carrier, channel in enumerate(CHANNELS)])
    case.strobe(case.now + 500.0)
    end = case.end_of(0, 0)

    # At 8 carriers: 0 and 1 make the first quarter, 2 and 3 the second and 4 to 7 the second half. Samples
    # left count from carrier 0's end, and spread more for each later carrier.
    half = CARRIERS // 2
    quarter = CARRIERS // 4
    last = CARRIERS - 1

    # 40 samples before the end: offsets 20 short of the end are rejected, 20 past it leave a start pending
    time_ns = case.strobe_point(end - 40 * CARRIER_SAMPLE_NS)
    case.at(time_ns - CARRIERS * AHB_STEP_NS - 300.0)
    for carrier in range(CARRIERS):
        left = 40 + spread * carrier
        offset = left - 20 if carrier < half else left + 20
        case.write(reg_ctrl(carrier), ctrl_word(True, CHANNELS[carrier], 1, offset, 8))
    case.strobe(time_ns)

    # 20 samples before the end: the first quarter now fits, the second still does not, the second half has a
    # start pending
    time_ns = case.strobe_point(end - 20 * CARRIER_SAMPLE_NS)
    case.at(time_ns - half * AHB_STEP_NS - 300.0)
    for carrier in range(half):
        left = 20 + spread * carrier
        offset = left + 10 if carrier < quarter else left - 10
        case.write(reg_ctrl(carrier), ctrl_word(True, CHANNELS[carrier], 1, offset, 8))
    case.strobe(time_ns)
    case.clear(reg_misscount(0))
    every_carrier = (1 << CARRIERS) - 1
    case.read(REG_MISSED, every_carrier)
    case.clear(REG_MISSED, 0x01)
    case.read(REG_MISSED, every_carrier & ~0x01)

    # after the end: the second quarter is idle and starts, the last carrier ignores the strobe, the rest are
    # rejected again
    for carrier in range(quarter, half):
        case.write(reg_ctrl(carrier), ctrl_word(True, CHANNELS[carrier], 1, 16, 8))
    case.write(reg_ctrl(last), ctrl_word(False, CHANNELS[last], 1, 60, 8))
    case.strobe(max(case.now, end + spread * last * CARRIER_SAMPLE_NS + 1000.0))
    case.write_file()


# A read of a constant register with core_rst_n falling at each core falling edge from 1.3 ns before its address
# phase until after it has completed, six fabric cycles later.
RESET_READ_OFFSETS_PS = range(-1300, 26701, 1000)
RESET_READ_STEP_NS = 250.0


def case_reset_core_read():
    case = Case("reset_core_read")
    for lane in case.lanes:
        lane.program = [(5, LANE_RESET_HIGH)]
    for address, value in ((REG_ID, MAGIC), (REG_PARAMS, CARRIERS_PER_LANE | CARRIERS << 8)):
        for offset_ps in RESET_READ_OFFSETS_PS:
            case.event(EVENT_RESET_READ, address, value, offset_ps)
            case.now += RESET_READ_STEP_NS
    case.write_file()


# The last carrier of every lane is retuned before each strobe, and its occasion starts 12 samples after the
# strobe, the least that the specification allows after a change of k or W. The lanes run 32 ns apart, so that
# each strobe falls at four places in the output period, and steps of one core cycle over the channel sweep and
# of three over the NCO sweep cover the whole period. 274 outputs from one strobe to the next take 8 ps less than
# a whole number of core cycles, so the lane edges move by 0.4 ns against the core clock over the sweeps; the
# lanes are placed so that the edges the sweeps count from stay clear of the core's rising edges.
RETUNE_PERIOD_PS = 8138
RETUNE_STAGGER_PS = 32000
RETUNE_EDGE_PS = 700
RETUNE_OFFSET = 12
RETUNE_SPACING = RETUNE_OFFSET + SYMBOL + 6
RETUNE_FIRST_OUTPUT = 20
RETUNE_FIRST_CYCLE = 28
RETUNE_CHANNEL_POINTS = 36
RETUNE_NCO_POINTS = 12
RETUNE_NCO_STRIDE = 3
RETUNE_CHANNEL_STEP = 3
OUTPUT_CYCLES = 130

# Half a turn a frame, so that the phase that the NCO has reached is always 0 or 180 degrees, whichever frames
# the changes land on.
RETUNE_NCO_WORD = 1 << 31


def case_retune_sweep():
    phases = [LANE_PHASE_PS[0] + RETUNE_STAGGER_PS * lane for lane in range(LANES)]
    case = Case("retune_sweep", periods=[RETUNE_PERIOD_PS] * LANES, phases=phases)
    noise_lanes(case, 1)
    case.settled = RETUNE_OFFSET
    case.window_each = True
    case.nco_phases = [0, RETUNE_NCO_WORD]
    carriers = [CARRIERS_PER_LANE * lane + CARRIERS_PER_LANE - 1 for lane in range(LANES)]
    points = RETUNE_CHANNEL_POINTS + RETUNE_NCO_POINTS
    case.build_epochs((RETUNE_FIRST_OUTPUT + points * RETUNE_SPACING) * 16 * RETUNE_PERIOD_PS / 1000.0 + 400000.0)

    # The lanes share one program, so a sample's edge number is the same on every lane, and moving the lanes
    # leaves the samples as they are.
    lane = case.lanes[0]
    samples = case.epochs[0][0].variants[0]
    first_edge_ps = lane.phase_ps + samples[16 * RETUNE_FIRST_OUTPUT + 8][0] * RETUNE_PERIOD_PS
    shift_ps = (RETUNE_EDGE_PS - (first_edge_ps - 500)) % 1000
    for other in case.lanes:
        other.phase_ps += shift_ps

    # Each strobe is set in core cycles from the first rising edge after the lane 0 edge that captures the
    # sample x(16j + 8) of the output j that it counts from.
    channel = 0
    word = 0
    covered = {"channel": set(), "NCO": set()}
    for point in range(points):
        output = RETUNE_FIRST_OUTPUT + point * RETUNE_SPACING
        edge_ns = lane.edge_ns(samples[16 * output + 8][0])
        if point < RETUNE_CHANNEL_POINTS:
            sweep = "channel"
            cycle = RETUNE_FIRST_CYCLE + point
            channel = (channel + RETUNE_CHANNEL_STEP) % 8
            for carrier in carriers:
                case.write(reg_ctrl(carrier), ctrl_word(True, channel, 1, RETUNE_OFFSET, 8))
        else:
            sweep = "NCO"
            cycle = RETUNE_FIRST_CYCLE + RETUNE_NCO_STRIDE * (point - RETUNE_CHANNEL_POINTS)
            word ^= RETUNE_NCO_WORD
            for carrier in carriers:
                case.write(reg_nco(carrier), word)
        positions = case.sweep_strobe(math.floor(edge_ns - 0.5) + cycle, point)
        assert positions[0] == cycle, (point, positions)
        covered[sweep].update(position % OUTPUT_CYCLES for position in positions)
        case.now += 200.0

    # every cycle of the output period in the channel sweep, every third in the NCO sweep
    for sweep, stride in (("channel", 1), ("NCO", RETUNE_NCO_STRIDE)):
        held = sorted(covered[sweep])
        gaps = [later - earlier for earlier, later in zip(held, held[1:])] + [held[0] + OUTPUT_CYCLES - held[-1]]
        assert max(gaps) <= stride, (sweep, held)
        case.note(f"{sweep} sweep: {len(held)} of the output period's {OUTPUT_CYCLES} cycles")
    case.write_file()
    assert len(case.sent) == LANES * points, len(case.sent)


# runs outside design.json's twelve, each written at one carrier count only
EXTRA_CASES = {"reset_core_read": PLANNED_CARRIERS_PER_LANE, "retune_sweep": 3}


def use_turnaround_late():
    """Model STATUS bit 8 and write every case for that design to its own folder."""
    global TURNAROUND_LATE, OUT_DIR, GENERATOR
    TURNAROUND_LATE = True
    OUT_DIR = os.path.join(CASES_DIR, "turnaround_late")
    GENERATOR = "tests/cases/gen_cases.py --turnaround-late"
    os.makedirs(OUT_DIR, exist_ok=True)


def use_carriers(count):
    """Size every case for count carriers per lane; cases other than the planned size go in their own folder."""
    global CARRIERS_PER_LANE, CARRIERS, CHANNELS, OUT_DIR, GENERATOR
    CARRIERS_PER_LANE = count
    CARRIERS = LANES * count
    CHANNELS = CHANNELS_BY_COUNT[count]
    if count != PLANNED_CARRIERS_PER_LANE:
        OUT_DIR = os.path.join(CASES_DIR, f"carriers_{count}")
        GENERATOR = f"tests/cases/gen_cases.py --carriers {count}"
        os.makedirs(OUT_DIR, exist_ok=True)


def main():
    parser = argparse.ArgumentParser(description="Write the case files of prach_tb.")
    parser.add_argument("--carriers", type=int, choices=sorted(CHANNELS_BY_COUNT), default=PLANNED_CARRIERS_PER_LANE,
                        help="CARRIERS_PER_LANE of the design under test")
    parser.add_argument("--turnaround-late", action="store_true",
                        help="the design with STATUS bit 8, TURNAROUND_LATE (two carriers per lane)")
    parser.add_argument("cases", nargs="*", metavar="CASE")
    arguments = parser.parse_args()
    if arguments.turnaround_late and arguments.carriers != PLANNED_CARRIERS_PER_LANE:
        parser.error("--turnaround-late is written for the planned carriers per lane only")
    use_carriers(arguments.carriers)
    if arguments.turnaround_late:
        use_turnaround_late()
    builders = {
        "workload": case_workload,
        "reset_core": case_reset_core,
        "reset_lane": case_reset_lane,
        "reset_fabric": case_reset_fabric,
        "backpressure": case_backpressure,
        "r1_tones": case_r1_tones,
        "r5_midwrite": case_r5_midwrite,
        "pending_retune": case_pending_retune,
        "shift_sat": case_shift_sat,
        "r6_aligned": case_r6_aligned,
        "r7_image": case_r7_image,
        "strobe_reject": case_strobe_reject,
    }
    written = list(builders) if arguments.carriers == PLANNED_CARRIERS_PER_LANE else list(RANGE_CASES)
    if not arguments.turnaround_late:
        written += [name for name, count in EXTRA_CASES.items() if count == arguments.carriers]
    builders.update({"reset_core_read": case_reset_core_read, "retune_sweep": case_retune_sweep})
    names = arguments.cases or written
    others = [name for name in names if name not in written]
    if others:
        design = "the TURNAROUND_LATE design" if arguments.turnaround_late else f"CARRIERS_PER_LANE = {arguments.carriers}"
        parser.error(f"{', '.join(others)} not written for {design}")
    for name in names:
        builders[name]()


if __name__ == "__main__":
    main()
