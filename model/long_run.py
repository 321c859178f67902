#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# long_run.py  --  convergence runs of the channel model
# ---------------------------------------------------------------------------
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cal_model import (Channel, correct, parameter_names, parameter_scales,   # noqa: E402
                       regressors, reset_parameters)
from converter import Converter, FULL_SCALE_OUTPUT                            # noqa: E402

REF_DELAY = 64
REF_PERIOD = 64
BATCH_CYCLES = 4096

STRONG_TONES = [(0.80, 0.0771, 0.3), (0.10, 0.0213, 1.1), (0.05, 0.0089, 2.0)]
QUIET_TONES = [(0.010, 0.0771, 0.3)]

ERRORS = {
    "stage_errors": [-0.010, 0.006, -0.004, 0.003, 0.002, 0.0, 0.0, 0.0],
    "back_end_error": 0.004,
    "offset": 0.002,
    "cubic": -0.03,
    "skew": 0.30,
    "noise": 1.0e-4,
    "reference_noise": 1.0e-4,
    "comparator_offsets": [0.02, -0.03, 0.01, 0.02, -0.01, 0.015, -0.02, 0.0],
}


# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
def make_converter(tones, stages, seed, **changes):
    settings = dict(ERRORS)
    settings.update(changes)
    return Converter(tones=tones, seed=seed, stages=stages, **settings)


def run_batches(channel, converter, start, batches, trace):
    """Feed whole batches of 64 references and record every commit."""
    for n in range(start, start + batches * BATCH_CYCLES):
        reference = n % REF_PERIOD == 0 and n >= REF_DELAY + 8
        code = converter.sample(n)
        ref_code = converter.reference(n, channel.ref_delay) if reference else 0
        before = channel.update_count
        channel.step(1, code, 1 if reference else 0, ref_code, want_output=False)
        if channel.update_count != before:
            trace.append(list(channel.parameters))
    return start + batches * BATCH_CYCLES


def solve(matrix, vector):
    """Gaussian elimination with partial pivoting."""
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column:
                factor = rows[r][column] / rows[column][column]
                for c in range(column, size + 1):
                    rows[r][c] -= factor * rows[column][c]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def fixed_point(converter, stages, count=4000, seed_offset=10 ** 8):
    """Parameters at which the update step is zero on average.

    Every acc_i vanishes when p = R theta over the parameters other than
    the skew, with the window interpolated at the true skew. That is the
    least-squares fit of the references, solved here in floating point.
    """
    size = stages + 3
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    tau = round(converter.skew * (1 << 15))
    for k in range(count):
        n = seed_offset + REF_PERIOD * k
        window = [converter.quantize(converter.signal(n - REF_DELAY + i)) for i in range(8)]
        phi = regressors(window, tau, stages)
        ref = converter.reference(n, REF_DELAY)
        ref = ref - 65536 if ref >= 32768 else ref
        for i in range(size):
            vector[i] += phi[i] * ref
            for j in range(size):
                matrix[i][j] += phi[i] * phi[j]
    theta = solve(matrix, vector)
    scales = parameter_scales(stages)
    return [theta[i] * 2.0 ** scales[i] for i in range(size)] + [float(tau)]


def output_quality(parameters, converter, stages, start, count=8192):
    """Error RMS in output LSB and SNDR in dB against the ideal output."""
    error_power = 0.0
    signal_power = 0.0
    for n in range(start, start + count):
        value = converter.signal(n)
        ideal = value * FULL_SCALE_OUTPUT
        error = correct(converter.quantize(value), parameters, stages) - ideal
        error_power += error * error
        signal_power += ideal * ideal
    return math.sqrt(error_power / count), 10.0 * math.log10(signal_power / error_power)


def settling(values, target, jitter):
    """Batches until the error stays below 1/e of its start."""
    initial = abs(values[0] - target)
    if initial < 5.0 * max(jitter, 1.0):
        return "n/a"
    bound = initial / math.e
    for batch in range(len(values) - 1, -1, -1):
        if abs(values[batch] - target) > bound:
            return str(batch + 1) if batch + 1 < len(values) else ">%d" % (len(values) - 1)
    return "0"


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
def convergence(stages, batches, step_shift, energy_floor, seed, skew=None):
    changes = {} if skew is None else {"skew": skew}
    converter = make_converter(STRONG_TONES, stages, seed, **changes)
    channel = Channel(stages=stages, ref_delay=REF_DELAY, step_shift=step_shift,
                      energy_floor=energy_floor)
    names = parameter_names(stages)
    start_values = reset_parameters(stages)
    ideal = converter.ideal_parameters()
    target = fixed_point(converter, stages)

    before = output_quality(start_values, converter, stages, 10 ** 7)
    trace = []
    run_batches(channel, converter, 0, batches, trace)
    after = output_quality(channel.parameters, converter, stages, 10 ** 7)
    at_target = output_quality([round(v) for v in target], converter, stages, 10 ** 7)
    at_ideal = output_quality([round(v) for v in ideal], converter, stages, 10 ** 7)

    print("CAL_STAGES %d, skew %.2f samples, step_shift %d, energy_floor %d, %d batches" % (
        stages, converter.skew, step_shift, energy_floor, batches))
    print("  %-5s %9s %11s %11s %9s %8s %12s" % ("param", "start", "ideal", "fixed pt",
                                                  "final", "jitter", "tau/batches"))
    tail = max(10, batches // 10)
    for position, name in enumerate(names):
        values = [start_values[position]] + [entry[position] for entry in trace]
        last = values[-tail:]
        mean = sum(last) / len(last)
        jitter = math.sqrt(sum((v - mean) ** 2 for v in last) / len(last))
        constant = settling(values, target[position], jitter)
        print("  %-5s %9d %11.1f %11.1f %9d %8.1f %12s" % (
            name, start_values[position], ideal[position], target[position],
            values[-1], jitter, constant))
    print("  output error %.2f LSB rms (SNDR %.1f dB) at reset values" % before)
    print("  output error %.2f LSB rms (SNDR %.1f dB) after %d batches" % (after + (batches,)))
    print("  output error %.2f LSB rms (SNDR %.1f dB) at the fixed point" % at_target)
    print("  output error %.2f LSB rms (SNDR %.1f dB) at the ideal parameters" % at_ideal)
    counts = channel.counters()
    print("  references accepted %d, dropped fill %d busy %d gap %d, commits %d" % (
        counts["accept"], counts["fill"], counts["busy"], counts["gap"], counts["updates"]))
    if len(channel.commits) >= 2:
        interval = channel.commits[-1]["switch"] - channel.commits[-2]["switch"]
        print("  update interval %d cycles" % interval)
    print()


def quiet_then_strong(stages, quiet_batches, strong_batches, energy_floor, seed):
    converter = make_converter(STRONG_TONES, stages, seed)
    channel = Channel(stages=stages, ref_delay=REF_DELAY, energy_floor=energy_floor)
    trace = []
    start = run_batches(channel, converter, 0, strong_batches, trace)

    converter.tones = QUIET_TONES
    quiet_trace = []
    start = run_batches(channel, converter, start, quiet_batches, quiet_trace)
    converter.tones = STRONG_TONES
    strong_trace = []
    run_batches(channel, converter, start, strong_batches, strong_trace)

    # the first commit of the quiet phase still belongs to the last strong batch
    settled = quiet_trace[0]
    names = parameter_names(stages)
    print("Quiet then strong, energy_floor %d: %d strong, %d quiet (1%% of full scale), "
          "%d strong batches" % (energy_floor, strong_batches, quiet_batches, strong_batches))
    print("  %-5s %10s %16s %16s" % ("param", "settled", "quiet excursion", "after strong"))
    for position, name in enumerate(names):
        excursion = max(abs(entry[position] - settled[position]) for entry in quiet_trace[1:])
        print("  %-5s %10d %16d %16d" % (name, settled[position], excursion,
                                         strong_trace[-1][position] - settled[position]))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--batches", type=int, default=1500)
    parser.add_argument("--step-shift", type=int, default=5)
    parser.add_argument("--energy-floor", type=int, default=30)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--quick", action="store_true")
    arguments = parser.parse_args()
    batches = 100 if arguments.quick else arguments.batches

    convergence(4, batches, arguments.step_shift, arguments.energy_floor, arguments.seed)
    convergence(4, batches, arguments.step_shift, arguments.energy_floor, arguments.seed,
                skew=0.0)
    convergence(5, max(50, batches // 3), arguments.step_shift, arguments.energy_floor,
                arguments.seed)
    quiet_then_strong(4, max(20, batches // 10), max(50, batches // 5), arguments.energy_floor,
                      arguments.seed)
    quiet_then_strong(4, max(20, batches // 10), max(50, batches // 5), 26, arguments.seed)


if __name__ == "__main__":
    main()
