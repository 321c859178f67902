# ---------------------------------------------------------------------------
# cal_model.py  --  bit-exact model of one calibrator channel
# ---------------------------------------------------------------------------
"""Bit-exact model of one Katowice-CAL channel.

The model is driven one sample clock cycle at a time with the values that
the input registers capture at that edge. Stream cycle 0 is the first
cycle of a test. Adaptation is active from cycle 0 unless it is cleared,
and the capture ring counts as filled at cycle 0, so references whose
window reaches before cycle 0 see words with valid low.
"""

from functools import lru_cache

# ---------------------------------------------------------------------------
# Formats
# ---------------------------------------------------------------------------
OUT_MIN = -8192
OUT_MAX = 8191

BANK_BITS = 62
REGRESSOR_BITS = 18
UPDATE_BITS = 46

SLOT_CYCLES = 64
BATCH_REFERENCES = 64
COMMIT_DELAY = 1000
COUNTER_MAX = 0xFFFF
RING_KEEP = 1024

SKEW_MIN = -(1 << 16)
SKEW_MAX = (1 << 16) - 1

REF_DELAY_RANGE = (8, 480)
STEP_SHIFT_RANGE = (4, 15)
ENERGY_FLOOR_RANGE = (26, 63)

RESET_REF_DELAY = 64
RESET_STEP_SHIFT = 5
RESET_ENERGY_FLOOR = 30

ONE_SIXTH = 21845


def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def fits(value, bits):
    low, high = signed_range(bits)
    return low <= value <= high


class WidthError(AssertionError):
    pass


def check_width(value, bits, what):
    if not fits(value, bits):
        raise WidthError("%s = %d leaves %d bits" % (what, value, bits))


# ---------------------------------------------------------------------------
# Parameters
# ---------------------------------------------------------------------------
def parameter_names(stages):
    return ["w%d" % (k + 1) for k in range(stages)] + ["g", "c0", "c3", "tau"]


def parameter_scales(stages):
    return [21] * stages + [17 + stages, 21, 22, 14]


def parameter_limits(stages):
    limits = [signed_range(24)] * stages
    limits += [signed_range(20)] * 3
    limits.append((SKEW_MIN, SKEW_MAX))
    return limits


def reset_parameters(stages):
    return [1 << (21 - k) for k in range(1, stages + 1)] + [1 << 17, 0, 0, 0]


def clamp(value, limits):
    low, high = limits
    return max(low, min(high, value))


# ---------------------------------------------------------------------------
# Raw code
# ---------------------------------------------------------------------------
@lru_cache(maxsize=1 << 16)
def decode(code, stages):
    """Return (decisions d_1..d_8, B, r, X) of a 20-bit raw code."""
    decisions = []
    for k in range(1, 9):
        field = (code >> (20 - 2 * k)) & 3
        decisions.append(1 if field & 2 else (0 if field == 1 else -1))
    flash = (code & 15) - 8
    x = flash
    back_end = flash
    for k in range(1, 9):
        weight = decisions[k - 1] * (1 << (12 - k))
        x += weight
        if k > stages:
            back_end += weight
    residue = x - decisions[0] * 2048
    return tuple(decisions), back_end, residue, x


# ---------------------------------------------------------------------------
# Corrected sample
# ---------------------------------------------------------------------------
def correct(code, parameters, stages):
    decisions, back_end, residue, _ = decode(code, stages)
    linear = parameters[stages + 1]
    for k in range(stages):
        if decisions[k] == 1:
            linear += parameters[k]
        elif decisions[k] == -1:
            linear -= parameters[k]
    gain_term = (parameters[stages] * back_end) >> 8
    residue_sq = residue * residue
    cubic_partial = (parameters[stages + 2] * residue) >> 11
    cubic = (cubic_partial * residue_sq) >> 23
    y = (linear + gain_term + cubic + 128) >> 8
    return max(OUT_MIN, min(OUT_MAX, y))


# ---------------------------------------------------------------------------
# Farrow regressors
# ---------------------------------------------------------------------------
def window_quantities(code, stages):
    """Per-sample quantities q: decisions, back end, cube, derivative input."""
    decisions, back_end, residue, x = decode(code, stages)
    values = [decisions[k] << 15 for k in range(stages)]
    values.append(back_end << (stages + 3))
    values.append(None)
    values.append((residue * residue * residue) >> 18)
    values.append(x << 2)
    return values


def lagrange_terms(x_minus, x_zero, x_one, x_two):
    a3 = -x_minus + 3 * x_zero - 3 * x_one + x_two
    a2 = 3 * x_minus - 6 * x_zero + 3 * x_one
    a1 = -2 * x_minus - 3 * x_zero + 6 * x_one - x_two
    return a3, a2, a1


def interpolate(taps, mu):
    a3, a2, a1 = lagrange_terms(*taps)
    u = ((a3 * mu) >> 15) + a2
    u = ((u * mu) >> 15) + a1
    u = (u * mu) >> 15
    return taps[1] + ((u * ONE_SIXTH) >> 17)


def differentiate(taps, mu):
    a3, a2, a1 = lagrange_terms(*taps)
    v = ((3 * a3 * mu) >> 15) + 2 * a2
    v = ((v * mu) >> 15) + a1
    return (v * ONE_SIXTH) >> 17


def regressors(window, tau, stages):
    """Regressors phi_0..phi_(N-1) of an 8-word window at skew tau."""
    integer = 3 + (tau >> 15)
    mu = tau & 0x7FFF
    quantities = [window_quantities(code, stages) for code in window]
    taps_of = lambda index: [quantities[integer + offset][index] for offset in (-1, 0, 1, 2)]
    phi = []
    for index in range(stages + 4):
        if index == stages + 1:
            value = 1 << 15
        elif index == stages + 3:
            value = differentiate(taps_of(index), mu)
        else:
            value = interpolate(taps_of(index), mu)
        check_width(value, REGRESSOR_BITS, "regressor %d" % index)
        phi.append(value)
    return phi


# ---------------------------------------------------------------------------
# Update
# ---------------------------------------------------------------------------
def update(correlation, cross, parameters, stages, step_shift, energy_floor):
    """One normalized gradient step. Returns (new parameters, details)."""
    count = stages + 4
    scales = parameter_scales(stages)
    limits = parameter_limits(stages)
    result = []
    details = []
    for i in range(count):
        acc = (cross[i] >> 16) << 8
        check_width(acc, UPDATE_BITS, "update sum %d" % i)
        for j in range(count - 1):
            word = correlation[(min(i, j), max(i, j))]
            term = ((word >> 16) * parameters[j]) >> (scales[j] - 8)
            check_width(term, UPDATE_BITS, "update term %d,%d" % (i, j))
            acc -= term
            check_width(acc, UPDATE_BITS, "update sum %d" % i)
        energy = correlation[(i, i)]
        leading = energy.bit_length() - 1
        if energy < (1 << energy_floor):
            value = parameters[i]
            step = None
            clamped = False
        else:
            shift = leading + step_shift - scales[i] - 8
            assert shift >= 0
            step = acc >> shift
            value = clamp(parameters[i] + step, limits[i])
            clamped = value != parameters[i] + step
        result.append(value)
        details.append({"acc": acc, "energy": energy, "leading": leading,
                        "step": step, "floored": step is None, "clamped": clamped})
    return result, details


# ---------------------------------------------------------------------------
# Channel
# ---------------------------------------------------------------------------
class Channel:
    """One channel, advanced by step() once per sample clock cycle."""

    def __init__(self, stages=4, ref_delay=RESET_REF_DELAY, step_shift=RESET_STEP_SHIFT,
                 energy_floor=RESET_ENERGY_FLOOR, parameters=None):
        assert stages in (3, 4, 5)
        self.stages = stages
        self.count = stages + 4
        self.ref_delay = ref_delay
        self.step_shift = step_shift
        self.energy_floor = energy_floor
        self.parameters = list(parameters) if parameters else reset_parameters(stages)
        self.index = 0

        self.enabled = True
        self.run = True
        self.active = True
        self.ring = [(0, 0)] * RING_KEEP
        self.written = 0
        self.written_since_enable = None

        self.slot_start = None
        self.batch_count = 0
        self.correlation = {}
        self.cross = [0] * self.count
        self.batch_skews = []
        self.pending = None

        self.accept_count = 0
        self.drop_fill = 0
        self.drop_busy = 0
        self.drop_gap = 0
        self.update_count = 0
        self.commits = []
        self.references = []

    # --- register view -----------------------------------------------------
    def skew_at_limit(self):
        tau = self.parameters[-1]
        return tau in (SKEW_MIN, SKEW_MAX)

    def counters(self):
        return {"accept": self.accept_count, "fill": self.drop_fill,
                "busy": self.drop_busy, "gap": self.drop_gap,
                "updates": self.update_count}

    # --- host actions --------------------------------------------------------
    def set_enable(self, enabled):
        if enabled and not self.enabled:
            self.written_since_enable = 0
        self.enabled = enabled

    def set_run(self, run):
        """Clearing run ends adaptation and discards a step not yet committed."""
        if not run:
            self.pending = None
            self.active = False
        self.run = run

    def activate(self):
        """Adaptation starts with a new batch once the units are idle.

        The caller chooses the index, because the hardware waits for the
        Farrow, accumulation and update units to finish.
        """
        if self.run and not self.active:
            self.active = True
            self.batch_count = 0
            self.batch_skews = []

    def stopped(self):
        return not self.run and self.pending is None

    def write_parameter(self, position, value):
        assert self.stopped()
        low, high = parameter_limits(self.stages)[position]
        assert low <= value <= high
        self.parameters[position] = value

    def write_config(self, ref_delay=None, step_shift=None, energy_floor=None):
        assert self.stopped()
        if ref_delay is not None:
            assert REF_DELAY_RANGE[0] <= ref_delay <= REF_DELAY_RANGE[1]
            self.ref_delay = ref_delay
        if step_shift is not None:
            assert STEP_SHIFT_RANGE[0] <= step_shift <= STEP_SHIFT_RANGE[1]
            self.step_shift = step_shift
        if energy_floor is not None:
            assert ENERGY_FLOOR_RANGE[0] <= energy_floor <= ENERGY_FLOOR_RANGE[1]
            self.energy_floor = energy_floor

    # --- one cycle -----------------------------------------------------------
    def step(self, adc_valid, adc_code, ref_valid=0, ref_code=0, want_output=True):
        """Advance one cycle. Returns the corrected sample or None."""
        n = self.index
        if self.pending is not None and n >= self.pending["switch"]:
            self.commit()

        output = None
        if self.enabled:
            self.ring[self.written % RING_KEEP] = (1 if adc_valid else 0, adc_code)
            self.written += 1
            if self.written_since_enable is not None:
                self.written_since_enable += 1
            if adc_valid and want_output:
                output = correct(adc_code, self.parameters, self.stages)

        if ref_valid and self.active and self.enabled:
            self.take_reference(n, ref_code)

        self.index += 1
        return output

    def take_reference(self, n, ref_code):
        if ref_code >= 1 << 15:
            ref_code -= 1 << 16
        record = {"index": n, "code": ref_code, "tau": self.parameters[-1]}
        self.references.append(record)

        if self.written_since_enable is not None and \
                self.written_since_enable < self.ref_delay + 8:
            record["outcome"] = "fill"
            self.drop_fill = min(COUNTER_MAX, self.drop_fill + 1)
            return
        if self.slot_start is not None and n - self.slot_start < SLOT_CYCLES:
            record["outcome"] = "busy"
            self.drop_busy = min(COUNTER_MAX, self.drop_busy + 1)
            return
        self.slot_start = n

        start = self.written - 1 - self.ref_delay
        window = []
        for position in range(start, start + 8):
            if position < 0:
                window.append((0, 0))
            else:
                window.append(self.ring[position % RING_KEEP])
        if not all(valid for valid, _ in window):
            record["outcome"] = "gap"
            self.drop_gap = min(COUNTER_MAX, self.drop_gap + 1)
            return

        record["outcome"] = "accept"
        self.accept_count = min(COUNTER_MAX, self.accept_count + 1)
        record["window"] = [code for _, code in window]
        phi = regressors(record["window"], record["tau"], self.stages)
        record["phi"] = phi
        self.accumulate(phi, ref_code)
        self.batch_skews.append(record["tau"])
        if self.batch_count == BATCH_REFERENCES:
            self.finish_batch(n)

    def accumulate(self, phi, ref_code):
        first = self.batch_count == 0
        for i in range(self.count):
            for j in range(i, self.count):
                product = phi[i] * phi[j]
                value = product if first else self.correlation[(i, j)] + product
                check_width(value, BANK_BITS, "R(%d,%d)" % (i, j))
                self.correlation[(i, j)] = value
            product = phi[i] * ref_code
            value = product if first else self.cross[i] + product
            check_width(value, BANK_BITS, "p(%d)" % i)
            self.cross[i] = value
        self.batch_count += 1

    def finish_batch(self, n):
        new, details = update(self.correlation, self.cross, self.parameters,
                              self.stages, self.step_shift, self.energy_floor)
        self.pending = {"last": n, "switch": n + COMMIT_DELAY, "parameters": new,
                        "details": details, "old": list(self.parameters),
                        "skews": list(self.batch_skews)}
        self.batch_count = 0
        self.batch_skews = []

    def commit(self):
        pending = self.pending
        self.parameters = list(pending["parameters"])
        self.update_count = min(COUNTER_MAX, self.update_count + 1)
        pending["count"] = self.update_count
        pending["skew_at_limit"] = self.skew_at_limit()
        self.commits.append(pending)
        self.pending = None


# ---------------------------------------------------------------------------
# Width stress
# ---------------------------------------------------------------------------
def stress(stages, batches=3, seed=5):
    """Random raw codes, full-scale references and extreme parameters.

    Uniformly random codes are the roughest window the Farrow unit can see,
    so they bound every regressor, bank word and update sum.
    """
    import random
    generator = random.Random(seed)
    extremes = []
    for low, high in parameter_limits(stages):
        extremes.append(high if generator.random() < 0.5 else low)
    extremes[-1] = SKEW_MAX if seed % 2 else SKEW_MIN
    channel = Channel(stages=stages, step_shift=STEP_SHIFT_RANGE[0],
                      energy_floor=ENERGY_FLOOR_RANGE[0], parameters=extremes)
    for n in range(batches * BATCH_REFERENCES * SLOT_CYCLES + 200):
        code = generator.getrandbits(20)
        reference = n % SLOT_CYCLES == 0 and n > 100
        ref_code = generator.choice((0x7FFF, 0x8000)) if reference else 0
        channel.step(1, code, 1 if reference else 0, ref_code, want_output=False)
    return channel


if __name__ == "__main__":
    for stages in (3, 4, 5):
        for seed in (1, 2):
            channel = stress(stages, seed=seed)
            print("CAL_STAGES %d, seed %d: %d commits at full scale, no width exceeded" % (
                stages, seed, channel.update_count))
