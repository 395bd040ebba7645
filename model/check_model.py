#!/usr/bin/env python3
# ============================================================================
# check_model.py: fixed-point fit against floating point
# ============================================================================

import multiprocessing
import sys

import numpy as np

import amplifier
import dpd_model as model

HALVES          = 4
UPDATES         = 505
P0_DEFAULT      = 0x1000
SHIFTS          = {-3.0: (1, 2, 3), -6.0: (2, 4, 6)}
FORGETTING      = (4, 8, 12)
ERROR_LIMIT     = 1e-2
NMSE_MARGIN_DB  = 1.0
Q_RANGE         = 2048.0
W_RANGE         = 4.0
SEED            = 5
THREADS         = 2


def config_word(s, shifts, updates):
    b_3, b_5, b_7 = shifts
    return (updates << 16) | (b_7 << 12) | (b_5 << 8) | (b_3 << 4) | s


def coefficients_as_complex(coefficients):
    return np.array([complex(w_i, w_q) for w_i, w_q in coefficients]) / 2.0 ** 15


def covariance_as_complex(covariance):
    return np.array([[complex(*entry) for entry in row] for row in covariance]) / 2.0 ** 20


# ----------------------------------------------------------------------------
# Floating-point fits
# ----------------------------------------------------------------------------

def float_basis(observation, shifts, targets):
    """Rows phi(n) for the target samples, with the order shifts b_k."""
    x = (observation[0] + 1j * observation[1]) / 32768.0
    power = np.abs(x) ** 2
    orders = [x,
              x * power * 2.0 ** shifts[0],
              x * power ** 2 * 2.0 ** shifts[1],
              x * power ** 3 * 2.0 ** shifts[2]]
    return np.array([[orders[q][n - m] for q in range(4) for m in range(model.TAP_COUNT)]
                     for n in targets])


def identity_vector():
    w = np.zeros(model.TERMS, dtype=complex)
    w[0] = 1.0
    return w


class RlsFit:
    """Exponentially weighted RLS with lambda = 1 - 2^-s."""

    def __init__(self, p0, s):
        self.s = s
        self.p = np.eye(model.TERMS, dtype=complex) * p0 * 2.0 ** -s
        self.w = identity_vector()

    def update(self, phi, d):
        forgetting = 1.0 - 2.0 ** -self.s
        error = d - np.vdot(self.w, phi)
        p_phi = self.p @ phi
        gain = p_phi / (forgetting + np.vdot(phi, p_phi).real)
        self.p = (self.p - np.outer(gain, p_phi.conj())) / forgetting
        self.w = self.w + gain * np.conj(error)

    def covariance_peak(self):
        return np.abs(self.p).max() * 2.0 ** self.s


class SpecificationFit:
    """The specification's recursion on Q = 2^s P, in floating point."""

    def __init__(self, p0, s):
        self.q = np.eye(model.TERMS, dtype=complex) * p0
        self.stored_shift = s
        self.w = identity_vector()

    def update(self, phi, d, s):
        g = self.q @ phi
        alpha = max(np.vdot(phi, g).real, 0.0)
        error = d - np.vdot(self.w, phi)
        v = 1.0 / (2.0 ** s - 1.0 + alpha)
        rescale = 2.0 ** (s - self.stored_shift)
        self.q = (self.q - v * np.outer(g, g.conj())) * (1.0 + 2.0 ** -s) * rescale
        self.stored_shift = s
        self.w = self.w + v * g * np.conj(error)


def nmse_db(w, phi, d):
    residual = d - phi @ np.conj(w)
    return 10 * np.log10(np.mean(np.abs(residual) ** 2) / np.mean(np.abs(d) ** 2))


# ----------------------------------------------------------------------------
# Fixed-point runs
# ----------------------------------------------------------------------------

def started_adapter(p0, config):
    adapter = model.Adapter()
    adapter.write(model.P0, p0)
    adapter.write(model.CONFIG, config)
    adapter.write(model.CMD, model.RESTART)
    adapter.advance()
    adapter.write(model.CTRL, model.ENABLE | model.AUTO_ARM)
    adapter.write(model.CMD, model.ARM)
    return adapter


def fixed_updates(adapter, beats, halves, temperature=0x400):
    """Captures and processes the halves, yielding after every update."""
    for half in range(halves):
        start = half * model.HALF_LENGTH
        if not adapter.tx_strobe(temperature, beats[start:start + model.HALF_LENGTH]):
            raise RuntimeError("capture not taken")
        adapter.advance(0)
        while adapter.in_hand is not None:
            adapter.advance(1)
            yield adapter


def target_samples(halves, updates):
    return [half * model.HALF_LENGTH + i + model.TAP_COUNT - 1
            for half in range(halves) for i in range(updates)]


# ----------------------------------------------------------------------------
# Tracking at s = 4, 8 and 12
# ----------------------------------------------------------------------------

def tracking_case(arguments):
    drive, s = arguments
    shifts = SHIFTS[drive]
    count = HALVES * model.HALF_LENGTH
    reference, observation = amplifier.capture_data(count, drive, SEED)
    beats = amplifier.beats(reference, observation)
    targets = target_samples(HALVES, UPDATES)
    phi_rows = float_basis(observation, shifts, targets)
    d = (reference[0][targets] + 1j * reference[1][targets]) / 32768.0

    rls = RlsFit(P0_DEFAULT / 256.0, s)
    specification = SpecificationFit(P0_DEFAULT / 256.0, s)
    adapter = started_adapter(P0_DEFAULT, config_word(s, shifts, UPDATES))
    float_peak = 0.0
    first_saturation = None

    # The floating-point recursions can overflow at s = 4, which the table shows as nan.
    with np.errstate(over="ignore", invalid="ignore"):
        for index, state in enumerate(fixed_updates(adapter, beats, HALVES)):
            rls.update(phi_rows[index], d[index])
            specification.update(phi_rows[index], d[index], s)
            float_peak = max(float_peak, rls.covariance_peak())
            if first_saturation is None and state.statistics.saturated_writes:
                first_saturation = index

    fixed = coefficients_as_complex(adapter.coefficients)
    last = slice(len(targets) - UPDATES, len(targets))
    statistics = adapter.statistics
    with np.errstate(over="ignore", invalid="ignore"):
        error_specification = np.linalg.norm(fixed - specification.w) / np.linalg.norm(specification.w)
    return {
        "drive": drive,
        "s": s,
        "shifts": shifts,
        "error": np.linalg.norm(fixed - rls.w) / np.linalg.norm(rls.w),
        "error_adaptation": np.linalg.norm(fixed - rls.w) / np.linalg.norm(rls.w - identity_vector()),
        "error_specification": error_specification,
        "nmse_fixed": nmse_db(fixed, phi_rows[last], d[last]),
        "nmse_float": nmse_db(rls.w, phi_rows[last], d[last]),
        "nmse_identity": nmse_db(identity_vector(), phi_rows[last], d[last]),
        "float_peak": float_peak,
        "fixed_peak": np.abs(covariance_as_complex(adapter.covariance)).max(),
        "first_saturation": first_saturation,
        "saturated_entries": len(statistics.saturated_entries),
        "negative_alphas": statistics.negative_alphas,
        "saturated_coefficients": statistics.saturated_coefficients,
        "saturated_basis": statistics.saturated_basis,
    }


def check_tracking(results):
    print(f"Fixed point against RLS (lambda = 1 - 2^-s), {HALVES} halves of {UPDATES} "
          f"updates from a restart with p0 = {P0_DEFAULT / 256:.1f}")
    print(f"{'drive':>6} {'s':>3} {'b_k':>7} {'error':>9} {'err/adapt':>9} {'err spec':>9} "
          f"{'NMSE fx':>8} {'NMSE fl':>8} {'NMSE id':>8} {'|Q| float':>10} "
          f"{'first sat':>9} {'sat Q':>6} {'neg a':>6} {'sat w':>6}  result")
    failures = []
    for result in results:
        passed = (result["error"] <= ERROR_LIMIT
                  and result["nmse_fixed"] <= result["nmse_float"] + NMSE_MARGIN_DB)
        first = "-" if result["first_saturation"] is None else str(result["first_saturation"])
        print(f"{result['drive']:6.1f} {result['s']:3d} {','.join(map(str, result['shifts'])):>7} "
              f"{result['error']:9.2e} {result['error_adaptation']:9.2e} "
              f"{result['error_specification']:9.2e} {result['nmse_fixed']:8.1f} "
              f"{result['nmse_float']:8.1f} {result['nmse_identity']:8.1f} "
              f"{result['float_peak']:10.3g} {first:>9} {result['saturated_entries']:6d} "
              f"{result['negative_alphas']:6d} {result['saturated_coefficients']:6d}  "
              f"{'pass' if passed else 'FAIL'}")
        if not passed:
            failures.append(f"tracking at {result['drive']} dBFS, s = {result['s']}")
    return failures


# ----------------------------------------------------------------------------
# Coefficient and basis range
# ----------------------------------------------------------------------------

def least_squares_peaks(drive, shifts):
    """Largest |w| of each order in the least-squares fit of one capture."""
    count = HALVES * model.HALF_LENGTH
    reference, observation = amplifier.capture_data(count, drive, SEED)
    targets = target_samples(HALVES, UPDATES)
    phi_rows = float_basis(observation, shifts, targets)
    d = (reference[0][targets] + 1j * reference[1][targets]) / 32768.0
    w = np.conj(np.linalg.lstsq(phi_rows, d, rcond=None)[0])
    return [np.abs(w[8 * q:8 * q + 8]).max() for q in range(4)]


def check_coefficient_range(results):
    print("\nLargest |w| of each order in the least-squares fit (Q3.15 holds below 4.0)")
    print(f"{'drive':>6} {'b_k':>7} {'order 1':>8} {'order 3':>8} {'order 5':>8} {'order 7':>8}")
    failures = []
    unscaled_exceeds = False
    for drive, shifts in SHIFTS.items():
        for trial in ((0, 0, 0), shifts):
            peaks = least_squares_peaks(drive, trial)
            print(f"{drive:6.1f} {','.join(map(str, trial)):>7} "
                  + " ".join(f"{peak:8.2f}" for peak in peaks))
            if trial == shifts and max(peaks) >= W_RANGE / 2:
                failures.append(f"least-squares coefficient {max(peaks):.2f} at {drive} dBFS")
            if trial == (0, 0, 0) and max(peaks) >= W_RANGE:
                unscaled_exceeds = True

    # Without the order shifts the fit must leave Q3.15, or this check sees nothing.
    if not unscaled_exceeds:
        failures.append("the unscaled fit stays inside Q3.15, so the range check is blind")

    for result in results:
        if result["saturated_basis"]:
            failures.append(f"{result['saturated_basis']} basis saturations at "
                            f"{result['drive']} dBFS")
        if result["s"] == 12 and result["saturated_coefficients"]:
            failures.append(f"coefficients saturated at {result['drive']} dBFS, s = 12")
    print("Basis saturations in the tracking runs: "
          + ", ".join(str(result["saturated_basis"]) for result in results))
    return failures


# ----------------------------------------------------------------------------
# Saturation and Hermitian symmetry
# ----------------------------------------------------------------------------

def asymmetric_sat(x, n):
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    return min(max(x, low), high)


def saturating_run():
    """Low drive at s = 4 with the largest p0, then s = 12 to rescale by 2^8."""
    reference, observation = amplifier.capture_data(2 * model.HALF_LENGTH, -30.0, 21)
    beats = amplifier.beats(reference, observation)
    adapter = started_adapter(0xFFFF, config_word(4, (0, 0, 0), 38))
    runner = fixed_updates(adapter, beats, 1)
    for _ in runner:
        pass
    adapter.write(model.CONFIG, config_word(12, (0, 0, 0), 4))
    runner = fixed_updates(adapter, beats[model.HALF_LENGTH:], 1)
    for _ in runner:
        pass
    return adapter


def check_saturation_symmetry():
    print("\nSaturation at s = 4 and low drive, then a rescale by 2^8")
    failures = []
    adapter = saturating_run()
    statistics = adapter.statistics
    negative = sum(1 for r in range(model.TERMS) for c in range(model.TERMS) if r != c
                   for value in adapter.covariance[r][c] if value == -((1 << 31) - 1))
    print(f"symmetric saturation: {statistics.saturated_writes} saturated writes, "
          f"{len(statistics.saturated_entries)} entries, {negative} off-diagonal parts at "
          f"-(2^31 - 1), Hermitian after all {statistics.updates} updates")
    if not statistics.saturated_entries or not negative:
        failures.append("the saturating run did not saturate negative off-diagonal entries")

    # Deliberate fault: saturating to -2^31 must break the Hermitian check.
    symmetric_sat = model.sat
    model.sat = asymmetric_sat
    try:
        saturating_run()
        failures.append("saturation to -2^(n-1) passed the Hermitian check")
        print("saturation to -2^(n-1): no error raised")
    except model.HermitianError as error:
        print(f"saturation to -2^(n-1): HermitianError raised as required ({error})")
    finally:
        model.sat = symmetric_sat
    return failures


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------

def reciprocal_error():
    worst = 0.0
    for mantissa in range(1 << 17, 1 << 18):
        y = model.step8_newton(mantissa, model.step7_seed(mantissa))
        worst = max(worst, abs(y * mantissa / 2.0 ** 34 - 1.0))
    return worst


def check_reciprocal():
    worst = reciprocal_error()
    passed = worst < 2.0 ** -16
    print(f"\nReciprocal over every mantissa: largest relative error {worst:.3e} "
          f"against 2^-16 = {2.0 ** -16:.3e}: {'pass' if passed else 'FAIL'}")
    failures = [] if passed else ["reciprocal error"]

    # Deliberate fault: one seed for the whole range must miss the bound.
    seeds = model.SEED
    model.SEED = [seeds[32]] * 64
    try:
        flat = reciprocal_error()
    finally:
        model.SEED = seeds
    print(f"one seed for the whole range: largest relative error {flat:.3e}, "
          f"{'missed as required' if flat >= 2.0 ** -16 else 'NOT MISSED'}")
    if flat < 2.0 ** -16:
        failures.append("a flat seed table passed the reciprocal check")
    return failures


# ----------------------------------------------------------------------------
# Alternating s
# ----------------------------------------------------------------------------

def check_alternating_shift(halves=40, p0=0x0100):
    print(f"\ns alternating 4, 12 on consecutive updates, {halves} halves of one update")
    drive = -6.0
    shifts = SHIFTS[drive]
    reference, observation = amplifier.capture_data(halves * model.HALF_LENGTH, drive, SEED + 2)
    beats = amplifier.beats(reference, observation)
    targets = target_samples(halves, 1)
    phi_rows = float_basis(observation, shifts, targets)
    d = (reference[0][targets] + 1j * reference[1][targets]) / 32768.0

    adapter = started_adapter(p0, config_word(4, shifts, 1))
    specification = SpecificationFit(p0 / 256.0, 4)
    for half in range(halves):
        s = 4 if half % 2 == 0 else 12
        adapter.write(model.CONFIG, config_word(s, shifts, 1))
        start = half * model.HALF_LENGTH
        for _ in fixed_updates(adapter, beats[start:start + model.HALF_LENGTH], 1):
            pass
        specification.update(phi_rows[half], d[half], s)

    fixed = coefficients_as_complex(adapter.coefficients)
    q_fixed = covariance_as_complex(adapter.covariance)
    error = np.linalg.norm(fixed - specification.w) / np.linalg.norm(specification.w)
    q_error = np.linalg.norm(q_fixed - specification.q) / np.linalg.norm(specification.q)
    statistics = adapter.statistics
    passed = error <= ERROR_LIMIT and q_error <= ERROR_LIMIT and not statistics.saturated_entries
    print(f"w error {error:.2e}, Q error {q_error:.2e} against the recursion in floating "
          f"point, {len(statistics.saturated_entries)} saturated entries: "
          f"{'pass' if passed else 'FAIL'}")
    return [] if passed else ["alternating s"]


def main():
    cases = [(drive, s) for drive in SHIFTS for s in FORGETTING]
    with multiprocessing.Pool(THREADS) as pool:
        results = pool.map(tracking_case, cases)

    failures = []
    failures += check_tracking(results)
    failures += check_coefficient_range(results)
    failures += check_saturation_symmetry()
    failures += check_reciprocal()
    failures += check_alternating_shift()

    print()
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
