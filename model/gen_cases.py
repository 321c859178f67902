#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py  --  test cases of the top-level testbench
# ---------------------------------------------------------------------------
import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cal_model as cm                  # noqa: E402
from converter import Converter         # noqa: E402

COMMAND = "python3 model/gen_cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# ---------------------------------------------------------------------------
# Bench contract
# ---------------------------------------------------------------------------
# An event at index k starts its APB access once the stream index reaches k
# and must end by k + SLOT, so a register changes at a clk edge inside that
# window. The model applies it halfway, and no reference may fall where the
# exact edge would matter.
SLOT = 32
EFFECT = SLOT // 2
COUNTER_LAG = 48
FILL_MARGIN = SLOT - 4

OP_WRITE = 1
OP_READ = 2
OP_POLL = 3
OP_UPDATE_TIME = 4
OP_CALL = 5
OP_COUNT_START = 6
OP_COUNT_STOP = 7
OP_TIME = 8
OP_END = 9
OP_WATCH = 10

CALL_RESET_SAMPLE = 1
CALL_RESET_APB = 2
CALL_FILL_EDGES = 3

END_MARK = 0xFFFFFFFF

GLOBAL_REGISTERS = {"ID": 0x000, "TIME": 0x004, "SCRATCH": 0x008, "CAPS": 0x00C}
CHANNEL_BASE = (0x100, 0x200)
CHANNEL_REGISTERS = {
    "CTRL": 0x00, "STATUS": 0x04, "CONFIG": 0x08, "UPDATE_COUNT": 0x0C,
    "UPDATE_TIME": 0x10, "ACCEPT_COUNT": 0x14, "DROP_FILL": 0x18, "DROP_BUSY": 0x1C,
    "DROP_GAP": 0x20, "WEIGHT1": 0x40, "WEIGHT2": 0x44, "WEIGHT3": 0x48,
    "WEIGHT4": 0x4C, "WEIGHT5": 0x50, "GAIN": 0x60, "OFFSET": 0x64, "CUBIC": 0x68,
    "SKEW": 0x6C,
}
COUNTER_REGISTERS = ("ACCEPT_COUNT", "DROP_FILL", "DROP_BUSY", "DROP_GAP")
PARAMETER_REGISTERS = ("WEIGHT1", "WEIGHT2", "WEIGHT3", "WEIGHT4", "WEIGHT5",
                       "GAIN", "OFFSET", "CUBIC", "SKEW")

ID_BASE = 0x4B430100
CONFIG_RESET = 0x001E5040
STATUS_STOPPED = 0x01
STATUS_SKEW_LIMIT = 0x02
STATUS_FARROW_BUSY = 0x04
STATUS_ACCUM_BUSY = 0x08
STATUS_UPDATE_BUSY = 0x10
STATUS_ACTIVE = 0x20
STATUS_UNITS = STATUS_FARROW_BUSY | STATUS_ACCUM_BUSY | STATUS_UPDATE_BUSY

RUNS = ("workload", "reset_sample", "reset_apb", "references", "adaptation", "apb_errors",
        "skew_limits", "fullscale", "quiet_strong", "disable_enable", "commit_edge")


def word(value):
    return value & 0xFFFFFFFF


def address(channel, name):
    if channel is None:
        return GLOBAL_REGISTERS[name]
    return CHANNEL_BASE[channel] + CHANNEL_REGISTERS[name]


def config_word(ref_delay, step_shift, energy_floor):
    return ref_delay | (step_shift << 12) | (energy_floor << 16)


# ---------------------------------------------------------------------------
# Input streams
# ---------------------------------------------------------------------------
ERRORS_I = dict(stage_errors=[-0.010, 0.006, -0.004, 0.003, 0.002], back_end_error=0.004,
                offset=0.002, cubic=-0.03, noise=1.0e-4, reference_noise=1.0e-4,
                comparator_offsets=[0.02, -0.03, 0.01, 0.02, -0.01, 0.015, -0.02, 0.0])
ERRORS_Q = dict(stage_errors=[0.008, -0.005, 0.004, -0.002, -0.003], back_end_error=-0.003,
                offset=-0.0015, cubic=-0.02, noise=1.0e-4, reference_noise=1.0e-4,
                comparator_offsets=[-0.02, 0.02, -0.01, 0.01, 0.02, -0.015, 0.01, 0.0])

NORMAL_TONES = ([(0.78, 0.0923, 0.3), (0.15, 0.0311, 1.1), (0.05, 0.0107, 2.0)],
                [(0.72, 0.0871, 1.7), (0.18, 0.0279, 0.4), (0.06, 0.0131, 2.9)])
FULL_TONES = ([(0.90, 0.0923, 0.3), (0.098, 0.0131, 1.1)],
              [(0.88, 0.0871, 1.7), (0.118, 0.0173, 0.4)])

# The quiet phase leaves the cubic regressor nonzero but with an energy
# below 2^16, far under any floor.
QUIET_UNTIL = 4300
QUIET_SCALE = 0.04

STREAMS = {
    "normal": 16384,
    "fullscale": 7680,
    "quiet": 10240,
}

EXTREME_CODES = (0xAAAAF, 0x00000, 0xFFFFF, 0x55558, 0xAAAA0, 0x0000F)


def make_converters(stream):
    tones = FULL_TONES if stream == "fullscale" else NORMAL_TONES
    quiet = dict(quiet_until=QUIET_UNTIL, quiet_scale=QUIET_SCALE) if stream == "quiet" else {}
    return [Converter(tones[0], seed=101, stages=4, skew=0.30, **ERRORS_I, **quiet),
            Converter(tones[1], seed=202, stages=4, skew=-0.45, **ERRORS_Q, **quiet)]


def make_stream(stream):
    converters = make_converters(stream)
    length = STREAMS[stream]
    codes = [[c.sample(n) for n in range(length)] for c in converters]
    if stream == "fullscale":
        for channel in (0, 1):
            for position, code in enumerate(EXTREME_CODES):
                for repeat in range(4):
                    codes[channel][1500 + 700 * position + 37 * repeat + 11 * channel] = code
    return codes


# ---------------------------------------------------------------------------
# Simulation with the event schedule
# ---------------------------------------------------------------------------
class Simulation:

    def __init__(self, name, stream, codes, stages):
        self.name = name
        self.stream = stream
        self.codes = codes
        self.length = len(codes[0])
        self.stages = stages
        self.converters = make_converters(stream)
        self.models = [cm.Channel(stages=stages), cm.Channel(stages=stages)]
        for model in self.models:
            model.set_run(False)
        self.verified = [None, None]
        self.index = 0
        self.invalid = [bytearray(self.length), bytearray(self.length)]
        self.gaps = [[], []]
        self.refs = [{}, {}]
        self.ref_delay = [cm.RESET_REF_DELAY, cm.RESET_REF_DELAY]
        self.hooks = defaultdict(list)
        self.events = []
        self.apb_free = 0
        self.forbidden = [[], []]
        self.quiet_commits = [[], []]
        self.sets = [[(0, list(m.parameters), 0)] for m in self.models]
        self.outputs = []
        self.output_every = 61
        self.valid_seen = [0, 0]
        self.last_event = 0

    # --- stream ------------------------------------------------------------
    def gap(self, channel, start, end):
        assert start >= self.index, "gap in the past"
        end = min(end, self.length)
        self.gaps[channel].append((start, end))
        for n in range(start, end):
            self.invalid[channel][n] = 1

    def reference(self, channel, n, skew=None):
        assert n >= self.index and n < self.length
        assert n not in self.refs[channel]
        code = self.converters[channel].reference(n, self.ref_delay[channel], skew)
        self.refs[channel][n] = code

    def references(self, channel, start, count, period=64, skew=None):
        indices = [start + period * k for k in range(count)]
        for n in indices:
            self.reference(channel, n, skew)
        return indices

    def forbid(self, channel, low, high, reason):
        self.forbidden[channel].append((low, high, reason))

    def step(self):
        n = self.index
        for hook in self.hooks.pop(n, []):
            hook()
        for channel, model in enumerate(self.models):
            valid = 0 if self.invalid[channel][n] else 1
            code = self.codes[channel][n]
            ref = self.refs[channel].get(n)
            want = False
            if valid and model.enabled:
                self.valid_seen[channel] += 1
                want = self.valid_seen[channel] % self.output_every == 0
            output = model.step(valid, code, 1 if ref is not None else 0,
                                ref if ref is not None else 0, want_output=want)
            if want:
                self.outputs.append((channel, n, output))
        self.index += 1

    def advance(self, index):
        assert index <= self.length
        while self.index < index:
            self.step()

    def advance_until_pending(self, channel):
        """Advance to the next batch end of a channel and return its switch index."""
        model = self.models[channel]
        while model.pending is None or model.pending is self.verified[channel]:
            assert self.index < self.length, "%s: no batch end" % self.name
            self.step()
        self.verified[channel] = model.pending
        return model.pending["switch"]

    def at(self, index, hook):
        assert index >= self.index, "hook in the past"
        self.hooks[index].append(hook)

    # --- APB schedule --------------------------------------------------------
    def slot(self, index, length=SLOT):
        start = max(self.index if index is None else index, self.apb_free)
        assert start >= self.index
        self.apb_free = start + length
        return start

    def event(self, op, start, addr=0, data=0, mask=0, aux=0, error=False, channel=0):
        assert start >= self.last_event, "events out of order"
        record = {"op": op, "index": start, "addr": addr, "data": data, "mask": mask,
                  "aux": aux, "error": error, "channel": channel}
        self.events.append(record)
        self.last_event = max(self.last_event, start)
        return record

    def write(self, channel, name, value, index=None, error=False, activate_at=None):
        start = self.slot(index)
        self.event(OP_WRITE, start, address(channel, name), word(value), error=error)
        if error or channel is None:
            return start
        model = self.models[channel]
        effect = start + EFFECT
        if name == "CTRL":
            enable = bool(value & 1)
            run = bool(value & 2)
            self.forbid(channel, start - 2, start + SLOT + 2, "CTRL write")
            if activate_at is not None:
                self.forbid(channel, start - 2, activate_at + 2, "restart")

            def apply_ctrl():
                if enable != model.enabled:
                    model.set_enable(enable)
                    if enable:
                        boundary = effect + self.ref_delay[channel] + 8
                        self.forbid(channel, boundary - FILL_MARGIN, boundary + FILL_MARGIN,
                                    "fill boundary")
                if not run and model.pending is not None:
                    assert model.pending["switch"] > start + SLOT + 2, "stop near a commit"
                model.set_run(run)
                if run and activate_at is None:
                    model.activate()
            self.at(effect, apply_ctrl)
            if run and activate_at is not None:
                self.at(activate_at, model.activate)
        elif name == "CONFIG":
            ref_delay = value & 0x1FF
            step_shift = (value >> 12) & 0xF
            energy_floor = (value >> 16) & 0x3F
            self.ref_delay[channel] = ref_delay
            self.forbid(channel, start - 2, start + SLOT + 2, "CONFIG write")
            self.at(effect, lambda: model.write_config(ref_delay, step_shift, energy_floor))
        elif name in PARAMETER_REGISTERS:
            position = self.parameter_position(name)
            limits = cm.parameter_limits(self.stages)[position]
            bits = {True: 24, False: 20}[position < self.stages]
            if position == self.stages + 3:
                bits = 18
            stored = value & ((1 << bits) - 1)
            if stored >= 1 << (bits - 1):
                stored -= 1 << bits
            assert limits[0] <= stored <= limits[1]
            self.gap(channel, start - 2, start + SLOT + 2)

            def apply_parameter():
                model.write_parameter(position, stored)
                self.sets[channel].append((effect, list(model.parameters), 0))
            self.at(effect, apply_parameter)
        return start

    def parameter_position(self, name):
        if name.startswith("WEIGHT"):
            return int(name[6:]) - 1
        return self.stages + ("GAIN", "OFFSET", "CUBIC", "SKEW").index(name)

    def register_value(self, channel, name):
        model = self.models[channel]
        if name == "CTRL":
            return (2 if model.run else 0) | (1 if model.enabled else 0)
        if name == "CONFIG":
            return config_word(model.ref_delay, model.step_shift, model.energy_floor)
        if name == "UPDATE_COUNT":
            return model.update_count
        if name == "ACCEPT_COUNT":
            return model.accept_count
        if name == "DROP_FILL":
            return model.drop_fill
        if name == "DROP_BUSY":
            return model.drop_busy
        if name == "DROP_GAP":
            return model.drop_gap
        if name == "STATUS":
            return ((STATUS_STOPPED if model.stopped() else 0)
                    | (STATUS_SKEW_LIMIT if model.skew_at_limit() else 0)
                    | (STATUS_ACTIVE if model.active else 0))
        if name in PARAMETER_REGISTERS:
            position = self.parameter_position(name)
            return word(model.parameters[position])
        raise KeyError(name)

    def unmapped_weight(self, name):
        return name.startswith("WEIGHT") and int(name[6:]) > self.stages

    def read(self, channel, name, expect=None, mask=0xFFFFFFFF, index=None, error=None):
        start = self.slot(index)
        addr = address(channel, name)
        if error is None:
            error = channel is not None and self.unmapped_weight(name)
        record = self.event(OP_READ, start, addr, 0, mask, error=error)
        if error:
            record["data"] = 0
            record["mask"] = 0xFFFFFFFF
            return start
        if expect is not None:
            record["data"] = word(expect) & mask
            return start
        if name in COUNTER_REGISTERS:
            self.forbid(channel, start - COUNTER_LAG, start + SLOT + 2, "counter read")
        if name == "UPDATE_COUNT" or name in PARAMETER_REGISTERS:
            self.quiet_commits[channel].append((start - 4, start + SLOT + 2))

        def sample():
            record["data"] = self.register_value(channel, name) & mask
        self.at(start + EFFECT, sample)
        return start

    def poll(self, channel, name, mask, value, budget, index=None):
        start = self.slot(index, budget)
        self.event(OP_POLL, start, address(channel, name), word(value) & mask, mask, aux=budget)
        return start

    def batch_end_status(self, channel, last, budget):
        """STATUS from a batch's last reference until the update engine starts.

        The engine reads the finished bank, so update busy must not show while
        the accumulation unit still works on that reference. The channel must
        take no reference for a while after the last one, because the next
        one is accumulated while the engine works.
        """
        assert not any(last < r <= last + 2 * budget for r in self.refs[channel])
        start = self.slot(last, budget)
        addr = address(channel, "STATUS")
        units = STATUS_ACCUM_BUSY | STATUS_UPDATE_BUSY
        self.event(OP_POLL, start, addr, STATUS_ACCUM_BUSY, units, aux=budget)
        self.event(OP_WATCH, start, addr, STATUS_UPDATE_BUSY, units, aux=budget)
        return start

    def update_time(self, channel, figure=False):
        start = self.slot(None)
        record = self.event(OP_UPDATE_TIME, start, address(channel, "UPDATE_TIME"),
                            channel=channel, aux=1 if figure else 0)
        commits = self.models[channel].commits
        record["data"] = (commits[-1]["switch"] - commits[-2]["switch"]) if len(commits) > 1 else 0
        self.quiet_commits[channel].append((start - 4, start + SLOT + 2))
        return start

    def call(self, task, budget, index=None):
        start = self.slot(index, budget)
        self.event(OP_CALL, start, data=task, aux=budget)
        return start

    def count_start(self, index):
        self.event(OP_COUNT_START, self.slot(index, 1))

    def count_stop(self, index):
        self.event(OP_COUNT_STOP, self.slot(index, 1))

    def time_check(self):
        self.event(OP_TIME, self.slot(None), GLOBAL_REGISTERS["TIME"], aux=8)

    def end(self, index=None):
        start = self.slot(index, 1)
        self.event(OP_END, start)
        self.advance(start + 1)
        return start

    # --- common sequences ----------------------------------------------------
    def read_parameters(self, channel):
        for name in PARAMETER_REGISTERS:
            self.read(channel, name)

    def verify_commit(self, channel, figure=False):
        """Reads that follow a commit, scheduled once its switch index is known."""
        switch = self.models[channel].pending["switch"]
        self.slot(switch + 8, 0)
        self.read(channel, "UPDATE_COUNT", expect=self.models[channel].update_count + 1)
        self.update_time(channel, figure)
        self.read_parameters(channel)
        self.read(channel, "STATUS", mask=STATUS_SKEW_LIMIT | STATUS_STOPPED)

    def read_counters(self, channel, index=None):
        start = self.quiet_index(channel, index if index is not None else self.apb_free)
        self.slot(start, 0)
        for name in ("ACCEPT_COUNT", "DROP_FILL", "DROP_BUSY", "DROP_GAP"):
            start = self.quiet_index(channel, self.apb_free)
            self.read(channel, name, index=start)

    def quiet_index(self, channel, index):
        """First index from which a counter read sees no reference change."""
        refs = self.refs[channel]
        n = max(index, self.apb_free, self.index)
        while any(n - COUNTER_LAG <= r <= n + SLOT + 2 for r in refs):
            n += 1
        return n

    # --- checks --------------------------------------------------------------
    def validate(self):
        for channel in (0, 1):
            for low, high, reason in self.forbidden[channel]:
                hits = [r for r in self.refs[channel] if low <= r <= high]
                assert not hits, "%s: reference %s inside %s zone %d..%d" % (
                    self.name, hits, reason, low, high)
            for commit in self.models[channel].commits:
                for low, high in self.quiet_commits[channel]:
                    assert not low <= commit["switch"] <= high, \
                        "%s: commit at %d inside a read %d..%d of channel %d" % (
                            self.name, commit["switch"], low, high, channel)
        for channel, model in enumerate(self.models):
            for commit in model.commits:
                self.sets[channel].append((commit["switch"], list(commit["parameters"]), 1))
            self.sets[channel].sort(key=lambda entry: entry[0])


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
FIRST_VALID = 64
FIRST_REFERENCE = 256


def start_both(sim, value=3):
    sim.gap(0, 0, FIRST_VALID)
    sim.gap(1, 0, FIRST_VALID)
    sim.write(0, "CTRL", value, index=8)
    sim.write(1, "CTRL", value)


def run_workload(sim):
    start_both(sim)
    sim.poll(0, "STATUS", STATUS_ACTIVE | STATUS_STOPPED, STATUS_ACTIVE, 200)
    sim.poll(1, "STATUS", STATUS_ACTIVE | STATUS_STOPPED, STATUS_ACTIVE, 200)
    sim.references(0, FIRST_REFERENCE, 3 * 64 + 8)
    sim.references(1, FIRST_REFERENCE + 23, 3 * 64 + 8)
    sim.count_start(FIRST_REFERENCE)
    for batch in range(3):
        sim.advance_until_pending(0)
        sim.advance_until_pending(1)
        sim.verify_commit(0, figure=batch > 0)
        sim.verify_commit(1)
    sim.count_stop(None)
    sim.read_counters(0)
    sim.read_counters(1)
    sim.end()


def run_reset_sample(sim):
    sim.gap(0, 0, FIRST_VALID)
    sim.gap(1, 0, FIRST_VALID)
    sim.gap(0, 200, 300)
    sim.gap(1, 200, 300)
    sim.write(0, "WEIGHT1", 0x0F1234, index=200)
    sim.write(0, "GAIN", 0x21000)
    sim.write(1, "OFFSET", 0x00800)
    sim.write(1, "CUBIC", -120000)
    sim.read(0, "WEIGHT1")
    sim.read(1, "CUBIC")
    sim.call(CALL_RESET_SAMPLE, 5500, index=640)
    fill = sim.call(CALL_FILL_EDGES, 1500)
    assert not any(sim.invalid[channel][n] for channel in (0, 1)
                   for n in range(fill, fill + 1500)), "reset_sample: gap in the fill test"
    sim.end()


def run_reset_apb(sim):
    start_both(sim)
    sim.references(0, FIRST_REFERENCE, 64 + 4)
    sim.references(1, FIRST_REFERENCE + 41, 64 + 4)
    sim.call(CALL_RESET_APB, 2000, index=400)
    sim.advance_until_pending(0)
    sim.advance_until_pending(1)
    sim.verify_commit(0)
    sim.verify_commit(1)
    sim.read_counters(0)
    sim.read_counters(1)
    sim.end()


def run_references(sim):
    sim.gap(0, 0, FIRST_VALID)
    sim.gap(1, 0, FIRST_VALID)
    delay = 200
    sim.write(0, "CONFIG", config_word(delay, 5, 30), index=8)
    sim.write(1, "CONFIG", config_word(8, 5, 30))
    sim.write(0, "CTRL", 0, index=100)
    sim.write(1, "CTRL", 3)
    enable = sim.write(0, "CTRL", 3, index=300) + EFFECT

    # channel I: FILL, then BUSY around accepted references
    for offset in (40, 120, 160):
        sim.reference(0, enable + offset)
    first = enable + 320
    for offset in (0, 63, 64, 65, 66, 127, 128):
        sim.reference(0, first + offset)

    # channel I: GAP inside and just outside windows, and a GAP slot
    base = first + 400
    sim.gap(0, base - delay + 3, base - delay + 4)
    sim.reference(0, base)
    sim.reference(0, base + 40)
    sim.reference(0, base + 64)
    outside = base + 300
    sim.gap(0, outside - delay - 1, outside - delay)
    sim.gap(0, outside - delay + 8, outside - delay + 9)
    sim.reference(0, outside)
    first_word = outside + 100
    sim.gap(0, first_word - delay, first_word - delay + 1)
    sim.reference(0, first_word)
    last_word = first_word + 100
    sim.gap(0, last_word - delay + 7, last_word - delay + 8)
    sim.reference(0, last_word)
    long_gap = last_word + 120
    sim.gap(0, long_gap - delay - 40, long_gap - delay - 1)
    sim.reference(0, long_gap)

    # channel Q: minimum delay, BUSY, GAP on the last word and outside
    q_first = enable + 100
    for offset in (0, 1, 2, 63, 64, 200, 201, 263):
        sim.reference(1, q_first + offset)
    q_gap = q_first + 400
    sim.gap(1, q_gap - 1, q_gap)
    sim.reference(1, q_gap)
    q_outside = q_gap + 100
    sim.gap(1, q_outside, q_outside + 1)
    sim.gap(1, q_outside - 9, q_outside - 8)
    sim.reference(1, q_outside)
    q_first_word = q_outside + 100
    sim.gap(1, q_first_word - 8, q_first_word - 7)
    sim.reference(1, q_first_word)

    # both channels: a one-word gap at each window position in turn
    sweep_end = 0
    for channel, start, ref_delay in ((0, long_gap + 100, delay), (1, q_first_word + 100, 8)):
        for position in range(8):
            n = start + 80 * position
            sim.gap(channel, n - ref_delay + position, n - ref_delay + position + 1)
            sim.reference(channel, n)
            sweep_end = max(sweep_end, n)

    sim.advance(sweep_end + 1)
    sim.read_counters(0)
    sim.read_counters(1)

    # references ignored while stopped and while disabled
    stop = sim.write(0, "CTRL", 1)
    sim.write(1, "CTRL", 1)
    ignored = sim.apb_free + 40
    sim.references(0, ignored, 3)
    sim.references(1, ignored + 7, 3)
    sim.write(1, "CTRL", 2, index=ignored + 200)
    sim.references(1, sim.apb_free + 40, 3)
    sim.advance(sim.apb_free + 300)
    sim.read_counters(0)
    sim.read_counters(1)
    assert stop > 0
    sim.end()


def run_adaptation(sim):
    sim.gap(0, 0, FIRST_VALID)
    sim.gap(1, 0, FIRST_VALID)
    sim.write(0, "CONFIG", config_word(64, 5, 26), index=8)
    sim.write(0, "CTRL", 3)
    sim.write(1, "CTRL", 3)
    q_last = sim.references(1, FIRST_REFERENCE + 29, 2 * 64)[-1]

    # stop between the end of a batch and its commit
    refs = sim.references(0, FIRST_REFERENCE, 64)
    last = refs[-1]
    sim.batch_end_status(0, last, 150)
    sim.advance(last + 1)
    assert sim.models[0].pending["last"] == last
    sim.write(0, "CTRL", 1, index=last + 150)
    sim.poll(0, "STATUS", STATUS_STOPPED, STATUS_STOPPED, 1200)
    sim.advance(last + 1100)
    sim.read(0, "UPDATE_COUNT", expect=0, index=last + 1100)
    sim.read(0, "STATUS", mask=STATUS_STOPPED | STATUS_ACTIVE)

    # a weight write while stopped stands
    sim.write(0, "WEIGHT1", 0x0FF000)
    sim.read(0, "WEIGHT1")

    # writes while running are refused
    sim.write(0, "CTRL", 3)
    sim.write(0, "WEIGHT2", 0x070000, error=True)
    sim.write(0, "CONFIG", config_word(100, 6, 28), error=True)
    sim.write(0, "SKEW", 0x1000, error=True)
    sim.read(0, "WEIGHT2")
    sim.read(0, "CONFIG")
    sim.read(0, "SKEW")

    # run set again before the channel stops, in mid-batch
    partial = sim.references(0, sim.apb_free + 64, 20)
    clear = sim.write(0, "CTRL", 1, index=partial[-1] + 4)
    sim.write(0, "CTRL", 3, index=clear + SLOT, activate_at=clear + 400)
    sim.read(0, "STATUS", mask=STATUS_STOPPED)

    sim.references(0, clear + 480, 64 + 4)

    # channel Q: stop while the update engine holds the second batch's step
    sim.batch_end_status(1, q_last, 240)
    switch = sim.advance_until_pending(1)
    assert sim.models[1].pending["last"] == q_last
    sim.read(1, "STATUS", mask=STATUS_UPDATE_BUSY | STATUS_ACTIVE | STATUS_STOPPED,
             expect=STATUS_UPDATE_BUSY | STATUS_ACTIVE)
    sim.write(1, "CTRL", 1)
    sim.poll(1, "STATUS", STATUS_UNITS | STATUS_ACTIVE | STATUS_STOPPED, STATUS_STOPPED, 200)
    sim.read(1, "UPDATE_COUNT", expect=sim.models[1].update_count, index=switch + 100)
    sim.write(1, "WEIGHT2", 0x070000)
    sim.read(1, "WEIGHT2")

    sim.advance_until_pending(0)
    sim.verify_commit(0)
    sim.read_counters(0)
    sim.end()


def run_apb_errors(sim):
    stages = sim.stages

    # identification and reset values
    sim.read(None, "ID", expect=ID_BASE + stages, index=8)
    sim.read(None, "CAPS", expect=stages | ((stages + 4) << 4), mask=0xFF)
    sim.read(None, "SCRATCH", expect=0)
    sim.time_check()
    for channel in (0, 1):
        sim.read(channel, "CTRL", expect=1)
        sim.read(channel, "STATUS", expect=STATUS_STOPPED)
        sim.read(channel, "CONFIG", expect=CONFIG_RESET)
        for name in ("UPDATE_COUNT", "UPDATE_TIME") + COUNTER_REGISTERS:
            sim.read(channel, name, expect=0)
    for name in PARAMETER_REGISTERS:
        sim.read(0, name)

    # scratch
    for value in (0xA5A55A5A, 0xFFFFFFFF, 0x00000001, 0x80000000):
        sim.write(None, "SCRATCH", value)
        sim.read(None, "SCRATCH", expect=value)

    # unmapped and unaligned addresses
    for addr in (0x010, 0x014, 0x0FC, 0x300, 0x400, 0x800, 0xFFC, 0x124, 0x13C,
                 0x154, 0x15C, 0x170, 0x1FC, 0x224, 0x270, 0x2FC):
        sim.event(OP_READ, sim.slot(None), addr, 0, 0xFFFFFFFF, error=True)
        sim.event(OP_WRITE, sim.slot(None), addr, 0x12345678, error=True)
    for addr in (0x009, 0x00A, 0x00B, 0x101, 0x142, 0x263):
        sim.event(OP_WRITE, sim.slot(None), addr, 0x5A5A5A5A, error=True)
        sim.event(OP_READ, sim.slot(None), addr, 0, 0xFFFFFFFF, error=True)
    sim.read(None, "SCRATCH", expect=0x80000000)

    # read-only registers
    for name in ("ID", "TIME", "CAPS"):
        sim.write(None, name, 0x0000FFFF, error=True)
    sim.read(None, "ID", expect=ID_BASE + stages)
    for channel in (0, 1):
        for name in ("STATUS", "UPDATE_COUNT", "UPDATE_TIME") + COUNTER_REGISTERS:
            sim.write(channel, name, 0x00000033, error=True)
            sim.read(channel, name, expect=STATUS_STOPPED if name == "STATUS" else 0)

    # configuration fields
    for value in (config_word(7, 5, 30), config_word(481, 5, 30), config_word(0, 5, 30),
                  config_word(511, 5, 30), config_word(64, 3, 30), config_word(64, 0, 30),
                  config_word(64, 5, 25), config_word(64, 5, 0)):
        sim.write(0, "CONFIG", value, error=True)
        sim.read(0, "CONFIG", expect=CONFIG_RESET)
    for value in (config_word(8, 4, 26), config_word(480, 15, 63), config_word(300, 9, 40)):
        sim.write(1, "CONFIG", value)
        sim.read(1, "CONFIG", expect=value)

    # skew range and sign extension
    for value in (0x00010000, 0xFFFEFFFF, 0x0001FFFF, 0xFFFE0000):
        sim.write(0, "SKEW", value, error=True)
        sim.read(0, "SKEW", expect=0)
    sim.write(0, "SKEW", 0x0000FFFF)
    sim.read(0, "SKEW", expect=0x0000FFFF)
    sim.write(0, "SKEW", 0xFFFF0000)
    sim.read(0, "SKEW", expect=0xFFFF0000)
    sim.write(0, "WEIGHT1", 0xAB800000)
    sim.read(0, "WEIGHT1", expect=0xFF800000)
    sim.write(0, "WEIGHT2", 0x127FFFFF)
    sim.read(0, "WEIGHT2", expect=0x007FFFFF)
    sim.write(1, "GAIN", 0xFFF80000)
    sim.read(1, "GAIN", expect=0xFFF80000)
    sim.write(1, "OFFSET", 0x0007FFFF)
    sim.read(1, "OFFSET", expect=0x0007FFFF)
    sim.write(1, "CUBIC", 0xABCDE)
    sim.read(1, "CUBIC", expect=0xFFFABCDE)

    # writes while running
    sim.write(1, "CTRL", 3)
    sim.read(1, "CTRL", expect=3)
    sim.read(1, "STATUS", mask=STATUS_STOPPED, expect=0)
    sim.write(1, "GAIN", 0x10000, error=True)
    sim.write(1, "CONFIG", CONFIG_RESET, error=True)
    sim.read(1, "GAIN", expect=0xFFF80000)
    sim.write(1, "CTRL", 1)
    sim.poll(1, "STATUS", STATUS_STOPPED, STATUS_STOPPED, 200)
    sim.time_check()

    # extreme parameters, then samples with saturation
    sim.write(0, "WEIGHT3", 0x7FFFFF)
    sim.write(0, "GAIN", 0x7FFFF)
    sim.write(0, "OFFSET", 0x80000)
    sim.write(0, "CUBIC", 0x7FFFF)
    sim.write(1, "WEIGHT1", 0x800000)
    sim.write(1, "CUBIC", 0x80000)
    settle = sim.apb_free + 8
    sim.gap(0, 0, settle)
    sim.gap(1, 0, settle)
    sim.end(settle + 1500)


def run_skew_limits(sim):
    sim.gap(0, 0, FIRST_VALID)
    sim.gap(1, 0, FIRST_VALID)
    sim.write(0, "CONFIG", config_word(64, 5, 26), index=8)
    sim.write(1, "CONFIG", config_word(64, 5, 26))
    for channel in (0, 1):
        sim.write(channel, "SKEW", 0x0000FFFF)
        sim.read(channel, "SKEW", expect=0x0000FFFF)
        sim.read(channel, "STATUS", mask=STATUS_SKEW_LIMIT, expect=STATUS_SKEW_LIMIT)
        sim.write(channel, "SKEW", 0)
        sim.read(channel, "STATUS", mask=STATUS_SKEW_LIMIT, expect=0)
        sim.write(channel, "SKEW", 0xFFFF0000)
        sim.read(channel, "SKEW", expect=0xFFFF0000)
        sim.read(channel, "STATUS", mask=STATUS_SKEW_LIMIT, expect=STATUS_SKEW_LIMIT)
        sim.write(channel, "SKEW", 0x00010000, error=True)
        sim.write(channel, "SKEW", 0xFFFEFFFF, error=True)
        sim.read(channel, "SKEW", expect=0xFFFF0000)
    sim.write(0, "SKEW", cm.SKEW_MAX - 40)
    sim.write(1, "SKEW", cm.SKEW_MIN + 40)
    sim.read(0, "STATUS", mask=STATUS_SKEW_LIMIT, expect=0)
    sim.write(0, "CTRL", 3)
    sim.write(1, "CTRL", 3)
    first = max(sim.apb_free + 64, 600)
    sim.references(0, first, 64 + 4, skew=2.45)
    sim.references(1, first + 17, 64 + 4, skew=-2.45)
    for channel in (0, 1):
        sim.advance_until_pending(channel)
    for channel in (0, 1):
        sim.verify_commit(channel)
    sim.end()
    for channel, limit in ((0, cm.SKEW_MAX), (1, cm.SKEW_MIN)):
        commit = sim.models[channel].commits[0]
        assert commit["details"][-1]["clamped"] and commit["parameters"][-1] == limit, \
            "skew_limits: channel %d commit does not reach the limit" % channel


def run_fullscale(sim):
    sim.gap(0, 0, FIRST_VALID)
    sim.gap(1, 0, FIRST_VALID)
    sim.write(1, "WEIGHT1", 0x7FFFFF, index=8)
    sim.write(1, "WEIGHT2", 0x800000)
    sim.write(1, "GAIN", 0x7FFFF)
    sim.write(1, "OFFSET", 0x80000)
    sim.write(1, "CUBIC", 0x7FFFF)
    sim.write(0, "CTRL", 3)
    sim.write(1, "CTRL", 3)
    first = max(sim.apb_free + 32, FIRST_REFERENCE)
    sim.references(0, first, 64 + 4)
    sim.references(1, first + 31, 64 + 4)
    for channel in (0, 1):
        sim.advance_until_pending(channel)
    for channel in (0, 1):
        sim.verify_commit(channel)
    sim.read_counters(0)
    sim.read_counters(1)
    sim.end()


def run_quiet_strong(sim):
    start_both(sim)
    quiet = sim.references(0, FIRST_REFERENCE, 64)
    sim.references(1, FIRST_REFERENCE + 13, 64)
    assert quiet[-1] + 8 < QUIET_UNTIL
    strong = QUIET_UNTIL + 64
    sim.references(0, strong, 64 + 4)
    sim.references(1, strong + 13, 64 + 4)
    for batch in range(2):
        for channel in (0, 1):
            sim.advance_until_pending(channel)
        for channel in (0, 1):
            details = sim.models[channel].pending["details"]
            stages = sim.stages
            if batch == 0:
                assert details[stages + 2]["floored"] and details[stages + 3]["floored"], \
                    "quiet batch is not held by the floor"
                # A nonzero cubic energy with its leading one in bits 8..15, and a
                # step that would move c3 if the floor did not hold it.
                cubic = details[stages + 2]
                scale = cm.parameter_scales(stages)[stages + 2]
                shift = sim.models[channel].energy_floor + sim.models[channel].step_shift - scale - 8
                assert 8 <= cubic["leading"] <= 15 and cubic["acc"] >> shift != 0, \
                    "quiet batch: cubic energy outside bits 8..15 or no step to hold"
            else:
                assert not details[stages + 2]["floored"] and not details[stages + 3]["floored"]
        for channel in (0, 1):
            sim.verify_commit(channel)
    sim.end()


def run_disable_enable(sim):
    sim.gap(0, 0, FIRST_VALID)
    sim.gap(1, 0, FIRST_VALID)
    delay = 480
    sim.write(0, "CONFIG", config_word(delay, 5, 30), index=8)
    sim.write(1, "CTRL", 3)
    sim.references(1, FIRST_REFERENCE, 64 + 4)

    disable = sim.write(0, "CTRL", 2, index=900)
    sim.read(0, "CTRL", expect=2)
    sim.references(0, disable + 100, 3)
    enable = sim.write(0, "CTRL", 3, index=disable + 400) + EFFECT
    refs = sim.references(0, enable + 72, 64 + 12)
    fill = [n for n in refs if n - enable + 1 < delay + 8]
    assert len(fill) >= 6
    sim.advance_until_pending(1)
    sim.verify_commit(1)
    sim.advance_until_pending(0)
    sim.verify_commit(0)
    sim.read_counters(0)
    sim.read_counters(1)
    sim.end()
    assert sim.models[0].drop_fill == len(fill)


def run_commit_edge(sim):
    sim.gap(0, 0, FIRST_VALID)
    sim.gap(1, 0, FIRST_VALID)
    sim.write(0, "CONFIG", config_word(64, 4, 26), index=8)
    sim.write(1, "CONFIG", config_word(64, 4, 26))
    sim.write(0, "CTRL", 3)
    sim.write(1, "CTRL", 3)
    first = FIRST_REFERENCE
    sim.references(0, first, 64)
    sim.references(1, first, 64)
    last = first + 63 * 64
    targets = []
    for channel, distance in ((0, 999), (1, 1000)):
        sim.references(channel, last + 64, 14)
        target = last + distance
        sim.reference(channel, target)
        sim.references(channel, target + 64, 49 + 4)
        targets.append(target)
    for channel in (0, 1):
        switch = sim.advance_until_pending(channel)
        assert switch == last + 1000
    sim.verify_commit(0)
    sim.verify_commit(1)
    for channel in (0, 1):
        sim.advance_until_pending(channel)
    for channel in (0, 1):
        sim.verify_commit(channel)
    sim.end()
    for channel, target in enumerate(targets):
        check_commit_edge(sim, channel, target)


def check_commit_edge(sim, channel, target):
    """The reference at the edge must use its expected skew and change the result."""
    model = sim.models[channel]
    first, second = model.commits[0], model.commits[1]
    record = [r for r in model.references if r["index"] == target][0]
    assert record["outcome"] == "accept"
    expected = first["old"][-1] if target - first["last"] < cm.COMMIT_DELAY \
        else first["parameters"][-1]
    other = first["parameters"][-1] if expected == first["old"][-1] else first["old"][-1]
    assert record["tau"] == expected and other != expected
    accepted = [r for r in model.references
                if r["outcome"] == "accept" and first["last"] < r["index"] <= second["last"]]
    assert len(accepted) == cm.BATCH_REFERENCES
    probe = cm.Channel(stages=sim.stages)
    for r in accepted:
        phi = r["phi"]
        if r["index"] == target:
            phi = cm.regressors(r["window"], other, sim.stages)
        probe.accumulate(phi, r["code"])
    changed, _ = cm.update(probe.correlation, probe.cross, second["old"], sim.stages,
                           model.step_shift, model.energy_floor)
    assert changed != second["parameters"], "commit_edge: the edge reference does not matter"


BUILDERS = {
    "workload": ("normal", run_workload),
    "reset_sample": ("normal", run_reset_sample),
    "reset_apb": ("normal", run_reset_apb),
    "references": ("normal", run_references),
    "adaptation": ("normal", run_adaptation),
    "apb_errors": ("normal", run_apb_errors),
    "skew_limits": ("normal", run_skew_limits),
    "fullscale": ("fullscale", run_fullscale),
    "quiet_strong": ("quiet", run_quiet_strong),
    "disable_enable": ("normal", run_disable_enable),
    "commit_edge": ("normal", run_commit_edge),
}


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
def header(lines, what):
    return ["// %s, generated by %s" % (what, COMMAND)] + lines


def write_file(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def stream_lines(codes):
    lines = []
    for n in range(len(codes[0])):
        value = (codes[1][n] << 21) | (1 << 20) | codes[0][n]
        lines.append("%011x" % ((1 << 41) | value))
    return header(lines, "stream: [41] Q valid, [40:21] Q code, [20] I valid, [19:0] I code")


def reference_lines(sim):
    entries = sorted((n, channel, code) for channel in (0, 1)
                     for n, code in sim.refs[channel].items())
    lines = ["%08x %08x" % ((channel << 24) | n, code) for n, channel, code in entries]
    lines.append("%08x %08x" % (END_MARK, 0))
    return header(lines, "references: channel << 24 | index, code")


def gap_lines(sim):
    entries = sorted((start, channel, end) for channel in (0, 1)
                     for start, end in sim.gaps[channel] if end > start)
    lines = ["%08x %08x" % ((channel << 24) | start, end) for start, channel, end in entries]
    lines.append("%08x %08x" % (END_MARK, 0))
    return header(lines, "valid gaps: channel << 24 | first index, end index")


def event_lines(sim):
    lines = []
    for e in sim.events:
        head = (e["op"] << 24) | ((1 if e["error"] else 0) << 16) | (e["channel"] << 12) | e["addr"]
        lines.append("%08x %08x %08x %08x %08x" % (head, e["index"], word(e["data"]),
                                                   word(e["mask"]), word(e["aux"])))
    lines.append("%08x %08x %08x %08x %08x" % (END_MARK, 0, 0, 0, 0))
    return header(lines, "events: op << 24 | error << 16 | channel << 12 | address, index, "
                  "data, mask, aux")


def set_lines(sim):
    lines = []
    stages = sim.stages
    for channel in (0, 1):
        for switch, parameters, kind in sim.sets[channel]:
            weights = parameters[:stages] + [0] * (5 - stages)
            values = [channel, switch] + weights + parameters[stages:] + [kind]
            lines.append(" ".join("%08x" % word(v) for v in values))
    lines.append(" ".join(["%08x" % END_MARK] + ["00000000"] * 11))
    return header(lines, "parameter sets: channel, first index, w1..w5, g, c0, c3, tau, kind")


def output_lines(sim):
    lines = ["%08x %08x" % ((channel << 24) | n, word(y)) for channel, n, y in sim.outputs]
    lines.append("%08x %08x" % (END_MARK, 0))
    return header(lines, "model outputs: channel << 24 | index, corrected sample")


def build(run, stages, streams):
    stream, builder = BUILDERS[run]
    sim = Simulation(run, stream, streams[stream], stages)
    builder(sim)
    sim.validate()
    return sim


def summary(sim):
    text = []
    for channel, model in enumerate(sim.models):
        text.append("%s %s: commits %d, accepted %d, fill %d, busy %d, gap %d" % (
            sim.name, "IQ"[channel], len(model.commits), model.accept_count,
            model.drop_fill, model.drop_busy, model.drop_gap))
    text.append("%s: %d events, last index %d" % (sim.name, len(sim.events), sim.index))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=CASES)
    parser.add_argument("--runs", nargs="*", default=list(RUNS))
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    streams = {name: make_stream(name) for name in STREAMS}
    for name, codes in streams.items():
        write_file(os.path.join(arguments.output, "stream_%s.hex" % name), stream_lines(codes))

    for run in arguments.runs:
        shared = None
        for stages in (3, 4, 5):
            sim = build(run, stages, streams)
            files = {"refs": reference_lines(sim), "gaps": gap_lines(sim)}
            if shared is None:
                shared = files
                for kind, lines in files.items():
                    write_file(os.path.join(arguments.output, "%s.%s.hex" % (run, kind)), lines)
            assert files == shared, "%s: stream differs between stage counts" % run
            folder = os.path.join(arguments.output, "s%d" % stages)
            write_file(os.path.join(folder, "%s.events.hex" % run), event_lines(sim))
            write_file(os.path.join(folder, "%s.sets.hex" % run), set_lines(sim))
            write_file(os.path.join(folder, "%s.outputs.hex" % run), output_lines(sim))
            if arguments.verbose or stages == 4:
                print("S=%d %s" % (stages, summary(sim)))


if __name__ == "__main__":
    main()
