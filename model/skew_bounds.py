#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# skew_bounds.py  --  where calibration leaves the output worse than reset
# ---------------------------------------------------------------------------
import argparse
import math
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cal_model import Channel, correct, reset_parameters   # noqa: E402
from converter import Converter, FULL_SCALE_OUTPUT         # noqa: E402

REF_DELAY = 64
REF_PERIOD = 64
BATCH_CYCLES = 4096
STAGES = 4
STEP_SHIFT = 4

# Stage-1 DAC error 0.5% and gain error -0.3%, small stage-2 errors, an
# offset of 3 output LSB
STAGE_ERRORS = [-0.003, 0.001]
DAC_ERRORS = [0.005, -0.001]
OFFSET_LSB = 3.0

CASES = {
    "a": [(0.25, 0.013, 0.3), (0.30, 0.07, 1.1), (0.30, 0.11, 2.0)],
    "b": [(0.30, 0.013, 0.3), (0.25, 0.171, 1.1), (0.25, 0.229, 2.0)],
}


class DacConverter(Converter):
    """The synthetic converter with a DAC error in each stage."""

    def __init__(self, tones, dac_errors, **settings):
        super().__init__(tones, **settings)
        self.dac_errors = list(dac_errors) + [0.0] * (8 - len(dac_errors))

    def quantize(self, value):
        v = value + self.offset
        code = 0
        for k in range(8):
            if k == self.stages:
                v = v / (1.0 + self.back_end_error)
            threshold = 0.25 + self.comparator_offsets[k]
            decision = 1 if v > threshold else (-1 if v < -threshold else 0)
            residue = v - decision / 2.0 * (1.0 + self.dac_errors[k])
            if k == 0:
                residue = residue + self.cubic * residue ** 3
            v = 2.0 * (1.0 + self.stage_errors[k]) * residue
            if decision == 1:
                field = 3 if (self.mixed_fields and self.field_random.random() < 0.5) else 2
            elif decision == 0:
                field = 1
            else:
                field = 0
            code |= field << (18 - 2 * k)
        flash = max(-8, min(7, int(math.floor(16.0 * v + 0.5))))
        return code | (flash + 8)


def converter(tones, skew):
    return DacConverter(tones, DAC_ERRORS, seed=1, stages=STAGES, stage_errors=STAGE_ERRORS,
                        offset=OFFSET_LSB / FULL_SCALE_OUTPUT, skew=skew,
                        noise=1.0e-4, reference_noise=1.0e-4)


# RMS error of the corrected output against the ideal, in output LSB
def output_error(parameters, conv, start=10 ** 7, count=8192):
    total = 0.0
    for n in range(start, start + count):
        value = conv.signal(n)
        error = correct(conv.quantize(value), parameters, STAGES) - value * FULL_SCALE_OUTPUT
        total += error * error
    return math.sqrt(total / count)


# Parameters and the skew regressor's energy after each commit
def adapt(conv, floor, batches):
    channel = Channel(stages=STAGES, ref_delay=REF_DELAY, step_shift=STEP_SHIFT, energy_floor=floor)
    commits = []
    for n in range(batches * BATCH_CYCLES):
        reference = n % REF_PERIOD == 0 and n >= REF_DELAY + 8
        code = conv.sample(n)
        reference_code = conv.reference(n, channel.ref_delay) if reference else 0
        count = channel.update_count
        channel.step(1, code, 1 if reference else 0, reference_code, want_output=False)
        if channel.update_count != count:
            commits.append((list(channel.parameters), channel.commits[-1]["details"][-1]["energy"]))
    return commits


# ---------------------------------------------------------------------------
# Two inputs over 30 batches
# ---------------------------------------------------------------------------
def case_run(job):
    name, skew, floor = job
    conv = converter(CASES[name], skew)
    before = output_error(reset_parameters(STAGES), conv)
    commits = adapt(conv, floor, 30)
    errors = [output_error(parameters, conv) for parameters, _ in commits[10:]]
    parameters, energy = commits[-1]
    return ("case %s skew %.1f floor %d: reset %.1f LSB, batches 11 to 30 %.1f to %.1f LSB, tau %d, R(tau,tau) 2^%.2f"
            % (name, skew, floor, before, min(errors), max(errors), parameters[-1], math.log2(energy)))


# ---------------------------------------------------------------------------
# Settled error against the top tone over 300 batches
# ---------------------------------------------------------------------------
def sweep_run(job):
    top, skew, floor = job
    tones = [(0.30, 0.013, 0.3), (0.25, round(0.75 * top, 4), 1.1), (0.25, top, 2.0)]
    conv = converter(tones, skew)
    before = output_error(reset_parameters(STAGES), conv)
    commits = adapt(conv, floor, 300)
    settled = [output_error(parameters, conv, count=4096) for parameters, _ in commits[-20::4]]
    mean = sum(settled) / len(settled)
    verdict = "better" if mean < before else "worse"
    return ("top %.3f fs skew %.2f floor %d: reset %.2f LSB, settled %.2f LSB, tau %d, %s"
            % (top, skew, floor, before, mean, commits[-1][0][-1], verdict))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--processes", type=int, default=8)
    parser.add_argument("--cases-only", action="store_true")
    arguments = parser.parse_args()
    jobs = [("a", 0.2, 30), ("a", 0.2, 26), ("b", 0.2, 30), ("b", 0.0, 30)]
    sweep = [(top, skew, 26) for skew in (0.2, 0.35, 0.5)
             for top in (0.10, 0.12, 0.13, 0.135, 0.14, 0.145, 0.15, 0.155, 0.16, 0.165, 0.18)]
    sweep += [(top, 0.2, 30) for top in (0.06, 0.08, 0.10)]
    with Pool(arguments.processes) as pool:
        for line in pool.imap(case_run, jobs):
            print(line, flush=True)
        if not arguments.cases_only:
            for line in pool.imap(sweep_run, sweep):
                print(line, flush=True)


if __name__ == "__main__":
    main()
