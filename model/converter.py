# ---------------------------------------------------------------------------
# converter.py  --  synthetic pipelined ADC and reference converter
# ---------------------------------------------------------------------------
"""Synthetic converter pair that feeds the channel model.

The input is a sum of sines in units of the converter's full scale (Vr = 1,
time in sample periods). Sample n of the pipelined ADC is taken at time n,
with white input-referred noise and an input offset added ahead of the
first stage.

Each of the eight 1.5-bit stages compares its input v with +-1/4 (plus a
small comparator offset), forms the residue v - d/2 and amplifies it by
2 (1 + e_k). The first stage's amplifier adds a cubic term, so its output
is 2 (1 + e_1) (res + a3 res^3). The back end, the stages after the
calibrated ones and the flash, works from references scaled by
(1 + e_back), which divides its input by that factor. The 4-bit flash
rounds 16 times its input and clips it to -8..7. Ideal stages keep every
residue within +-1/2, so the flash clips only at the very top of the range.

A quiet phase, when set, scales the input down until a given time.

The 16-bit reference converter samples the same input. The reference
captured with sample n is taken at time n - D + 3 + skew, so that it
lines up with window position 3 + skew. It adds its own white noise and
rounds to 16 bits with 2^15 at full scale.

With these errors the ideal parameters are close to
w_k = 2^(21-k) / prod_{j<k} (1 + e_j), g = 2^17 (1 + e_back) / prod (1 + e_j)
over the calibrated stages, c0 = -2^21 offset, c3 = -a3 2^19 and
tau = skew 2^15.
"""

import math
import random

FULL_SCALE_REFERENCE = 1 << 15
FULL_SCALE_OUTPUT = 1 << 13


class Converter:

    def __init__(self, tones, seed=1, stages=4, stage_errors=None, back_end_error=0.0,
                 offset=0.0, cubic=0.0, skew=0.0, noise=0.0, reference_noise=0.0,
                 comparator_offsets=None, mixed_fields=True, quiet_until=None, quiet_scale=1.0):
        self.tones = list(tones)
        self.quiet_until = quiet_until
        self.quiet_scale = quiet_scale
        self.stages = stages
        self.stage_errors = list(stage_errors or [0.0] * 8)
        self.stage_errors += [0.0] * (8 - len(self.stage_errors))
        self.back_end_error = back_end_error
        self.offset = offset
        self.cubic = cubic
        self.skew = skew
        self.noise = noise
        self.reference_noise = reference_noise
        self.comparator_offsets = list(comparator_offsets or [0.0] * 8)
        self.comparator_offsets += [0.0] * (8 - len(self.comparator_offsets))
        self.mixed_fields = mixed_fields
        self.sample_random = random.Random(seed)
        self.reference_random = random.Random(seed + 104729)
        self.field_random = random.Random(seed + 7919)

    # --- input ---------------------------------------------------------------
    def signal(self, time):
        value = sum(a * math.sin(2 * math.pi * f * time + p) for a, f, p in self.tones)
        if self.quiet_until is not None and time < self.quiet_until:
            value *= self.quiet_scale
        return value

    # --- pipelined ADC -------------------------------------------------------
    def quantize(self, value):
        """Raw 20-bit code of one analog input value."""
        v = value + self.offset
        code = 0
        for k in range(8):
            if k == self.stages:
                v = v / (1.0 + self.back_end_error)
            threshold = 0.25 + self.comparator_offsets[k]
            if v > threshold:
                decision = 1
            elif v < -threshold:
                decision = -1
            else:
                decision = 0
            residue = v - decision / 2.0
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
        flash = int(math.floor(16.0 * v + 0.5))
        flash = max(-8, min(7, flash))
        return code | (flash + 8)

    def sample(self, n):
        noise = self.sample_random.gauss(0.0, self.noise) if self.noise else 0.0
        return self.quantize(self.signal(n) + noise)

    # --- reference converter -------------------------------------------------
    def reference(self, n, ref_delay, skew=None):
        time = n - ref_delay + 3 + (self.skew if skew is None else skew)
        noise = self.reference_random.gauss(0.0, self.reference_noise) if self.reference_noise else 0.0
        value = int(math.floor((self.signal(time) + noise) * FULL_SCALE_REFERENCE + 0.5))
        value = max(-(1 << 15), min((1 << 15) - 1, value))
        return value & 0xFFFF

    # --- ideal parameters ----------------------------------------------------
    def ideal_parameters(self):
        gains = [1.0 + e for e in self.stage_errors]
        weights = []
        product = 1.0
        for k in range(1, self.stages + 1):
            weights.append(2.0 ** (21 - k) / product)
            product *= gains[k - 1]
        gain = 2.0 ** 17 * (1.0 + self.back_end_error) / product
        return weights + [gain, -self.offset * 2.0 ** 21, -self.cubic * 2.0 ** 19,
                          self.skew * 2.0 ** 15]
