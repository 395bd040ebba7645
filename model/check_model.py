#!/usr/bin/env python3
# ============================================================================
# check_model.py: fixed-point fit against floating point
# ============================================================================

import argparse
import importlib
import math
import multiprocessing
import os
import sys

import numpy as np

import amplifier

model = None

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
LIMIT_LEVEL     = Q_RANGE / 2
LIMIT_FLAG      = 1 << 19


def load_model(folder):
    """Imports dpd_model.py from folder, in place of any loaded before."""
    global model
    sys.path.insert(0, os.path.abspath(folder))
    sys.modules.pop("dpd_model", None)
    model = importlib.import_module("dpd_model")
    sys.path.pop(0)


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

    def __init__(self, p0):
        self.q = np.eye(model.TERMS, dtype=complex) * p0
        self.w = identity_vector()

    def update(self, phi, d, s):
        limited = self.q.diagonal().real.max() >= LIMIT_LEVEL
        g = self.q @ phi
        alpha = max(np.vdot(phi, g).real, 0.0)
        error = d - np.vdot(self.w, phi)
        v = 1.0 / (2.0 ** s - 1.0 + alpha)
        self.q = self.q - v * np.outer(g, g.conj())
        if not limited:
            self.q = self.q * (1.0 + 2.0 ** -s)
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


def run_halves(adapter, beats, temperature=0x400):
    for _ in fixed_updates(adapter, beats, len(beats) // model.HALF_LENGTH, temperature):
        pass


def smallest_eigenvalue(covariance):
    return np.linalg.eigvalsh(covariance_as_complex(covariance)).min()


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
    specification = SpecificationFit(P0_DEFAULT / 256.0)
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
# Operating range of the stored Q
# ----------------------------------------------------------------------------

RANGE_P0        = 0x1000
RANGE_DRIVES    = (0.0, -10.0)
RANGE_LEVEL     = 1 << 29
SHIFT_MARGIN_DB = 3.0
EDGE_TOLERANCE  = 1.2


def order_shifts(peak_db):
    """b_3, b_5, b_7 that keep each order's peak term 3 dB below full scale."""
    octave_db = 20 * math.log10(2)
    return tuple(min(7, max(0, math.floor((-k * peak_db - SHIFT_MARGIN_DB) / octave_db)))
                 for k in (3, 5, 7))


def growth_updates(s, p0, level):
    """Updates in which p0 I, grown by 1 + 2^-s each, reaches level."""
    return math.log(level / (p0 << 12)) / math.log(1 + 2.0 ** -s)


def range_case(arguments):
    drive, s, scale = arguments
    inside = int(scale * growth_updates(s, RANGE_P0, RANGE_LEVEL))
    edge = growth_updates(s, RANGE_P0, model.LIMIT_LEVEL)
    last = max(inside, int(EDGE_TOLERANCE * edge) + 1)
    halves = -(-last // UPDATES)

    reference, observation = amplifier.capture_data(halves * model.HALF_LENGTH, drive, SEED)
    x = (observation[0] + 1j * observation[1]) / 32768.0
    rms_db = 10 * np.log10(np.mean(np.abs(x) ** 2))
    peak_db = 20 * np.log10(np.abs(x).max())
    shifts = order_shifts(peak_db)
    targets = target_samples(halves, UPDATES)
    phi_rows = float_basis(observation, shifts, targets)
    d = (reference[0][targets] + 1j * reference[1][targets]) / 32768.0

    adapter = started_adapter(RANGE_P0, config_word(s, shifts, UPDATES))
    rls = RlsFit(RANGE_P0 / 256.0, s)
    peak = 0
    first_limit = None
    result = {"setting": drive, "drive": rms_db, "peak_db": peak_db, "s": s, "shifts": shifts,
              "inside": inside, "edge": edge}
    beats = amplifier.beats(reference, observation)
    for index, state in enumerate(fixed_updates(adapter, beats, halves)):
        rls.update(phi_rows[index], d[index])
        if index < inside:
            peak = max(peak, max(state.covariance[j][j][0] for j in range(model.TERMS)))
        if first_limit is None and state.statistics.limited_updates:
            first_limit = index + 1

        # Figures of the stated range at its last update
        if index + 1 == inside:
            window = slice(max(0, inside - UPDATES), inside)
            fixed = coefficients_as_complex(state.coefficients)
            statistics = state.statistics
            result.update({
                "peak": peak / 2.0 ** 20,
                "limit_flag": bool(state.read(model.STATUS) & LIMIT_FLAG),
                "nmse_fixed": nmse_db(fixed, phi_rows[window], d[window]),
                "nmse_float": nmse_db(rls.w, phi_rows[window], d[window]),
                "nmse_identity": nmse_db(identity_vector(), phi_rows[window], d[window]),
                "faults": (statistics.negative_alphas + statistics.saturated_writes
                           + statistics.saturated_basis + statistics.saturated_coefficients),
            })
        if index + 1 >= inside and first_limit is not None:
            break
    result["first_limit"] = first_limit
    return result


def basis_eigenvalues(drive, shifts):
    """Eigenvalues of the basis correlation over the tracking check's capture."""
    count = HALVES * model.HALF_LENGTH
    _, observation = amplifier.capture_data(count, drive, SEED)
    rows = float_basis(observation, shifts, target_samples(HALVES, UPDATES))
    return np.linalg.eigvalsh(rows.T @ rows.conj() / len(rows))


def check_operating_range(scale):
    p0 = RANGE_P0 / 256.0
    print(f"\nQ inside its range from a restart with p0 = {p0:.1f}, order shifts with "
          f"{SHIFT_MARGIN_DB:.0f} dB margin, stated counts scaled by {scale:g}")
    cases = [(drive, s, scale) for s in reversed(FORGETTING) for drive in RANGE_DRIVES]
    with multiprocessing.Pool(THREADS, initializer=load_model,
                              initargs=(os.path.dirname(model.__file__),)) as pool:
        results = pool.map(range_case, cases)
    results.sort(key=lambda result: (result["s"], -result["drive"]))

    print(f"{'s':>3} {'RMS':>6} {'peak':>6} {'b_k':>6} {'updates':>7} {'halves':>6} "
          f"{'Q peak':>7} {'LIMIT':>5} {'faults':>6} {'NMSE fx':>8} {'NMSE fl':>8} "
          f"{'NMSE id':>8} {'edge':>8} {'1st LIMIT':>9}  result")
    failures = []
    for result in results:
        inside = (result["peak"] < RANGE_LEVEL / 2.0 ** 20
                  and not result["limit_flag"]
                  and not result["faults"]
                  and result["nmse_fixed"] <= result["nmse_float"] + NMSE_MARGIN_DB)
        bounded = (result["first_limit"] is not None
                   and result["first_limit"] <= EDGE_TOLERANCE * result["edge"])
        first = "-" if result["first_limit"] is None else str(result["first_limit"])
        print(f"{result['s']:3d} {result['drive']:6.1f} {result['peak_db']:6.1f} "
              f"{','.join(map(str, result['shifts'])):>6} {result['inside']:7d} "
              f"{-(-result['inside'] // UPDATES):6d} {result['peak']:7.1f} "
              f"{'set' if result['limit_flag'] else 'clear':>5} {result['faults']:6d} "
              f"{result['nmse_fixed']:8.1f} {result['nmse_float']:8.1f} "
              f"{result['nmse_identity']:8.1f} {result['edge']:8.0f} {first:>9}  "
              f"{'pass' if inside and bounded else 'FAIL'}")
        if not inside:
            failures.append(f"Q leaves its range within {result['inside']} updates at "
                            f"s = {result['s']}, {result['drive']:.1f} dBFS")
        if not bounded:
            failures.append(f"no LIMIT by {EDGE_TOLERANCE:g} times the edge at "
                            f"s = {result['s']}, {result['drive']:.1f} dBFS")

    # The steady Q is the inverse of the basis correlation, so every direction
    # with less power than 2^20 / RANGE_LEVEL would hold Q above the range.
    print(f"\nBasis of {HALVES} halves: largest |w| of each order in the least-squares fit, "
          f"directions below 2^-9 and the steady Q that the weakest gives")
    print(f"{'RMS':>6} {'b_k':>6} {'order 1':>8} {'order 3':>8} {'order 5':>8} {'order 7':>8} "
          f"{'weak':>5} {'steady Q':>9}")
    for drive in RANGE_DRIVES:
        result = next(result for result in results if result["setting"] == drive)
        shifts = result["shifts"]
        peaks = least_squares_peaks(drive, shifts)
        eigenvalues = basis_eigenvalues(drive, shifts)
        weak = int(np.sum(eigenvalues < 2.0 ** 20 / RANGE_LEVEL))
        print(f"{result['drive']:6.1f} {','.join(map(str, shifts)):>6} "
              + " ".join(f"{value:8.3f}" for value in peaks)
              + f" {weak:5d} {1.0 / eigenvalues[0]:9.3g}")
        if max(peaks) >= W_RANGE / 2:
            failures.append(f"least-squares coefficient {max(peaks):.2f} with b_k {shifts}")
    return failures


# ----------------------------------------------------------------------------
# Saturation and Hermitian symmetry
# ----------------------------------------------------------------------------

def asymmetric_sat(x, n):
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    return min(max(x, low), high)


def saturating_run():
    """Off-diagonal pairs near full scale of both signs, grown by one update.

    The limit on the forgetting step keeps a positive definite Q below full
    scale, so the pairs are written into Q directly.
    """
    adapter = started_adapter(P0_DEFAULT, config_word(4, (0, 0, 0), 1))
    near = (1 << 31) - (1 << 25)
    for r, c, value in ((0, 1, (near, -near)), (2, 9, (-near, near)), (5, 30, (-near, -near))):
        adapter.covariance[r][c] = value
        adapter.covariance[c][r] = (value[0], -value[1])
    run_halves(adapter, [0] * model.HALF_LENGTH)
    return adapter


def check_saturation_symmetry():
    print("\nSaturation of off-diagonal pairs near full scale at s = 4")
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
    specification = SpecificationFit(p0 / 256.0)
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


# ----------------------------------------------------------------------------
# Silence, change of s, fraction bits, stale halves and the bus convention
# ----------------------------------------------------------------------------

def check_silence():
    print("\nSilence at s = 4: 24 updates of signal, 120 of silence, 30 of signal")
    shifts = SHIFTS[-6.0]
    reference, observation = amplifier.capture_data(2 * model.HALF_LENGTH, -6.0, SEED + 3)
    beats = amplifier.beats(reference, observation)
    adapter = started_adapter(P0_DEFAULT, config_word(4, shifts, 24))
    run_halves(adapter, beats[:model.HALF_LENGTH])
    trained = smallest_eigenvalue(adapter.covariance)

    adapter.write(model.CONFIG, config_word(4, shifts, 120))
    run_halves(adapter, [0] * model.HALF_LENGTH)
    statistics = adapter.statistics
    silent = smallest_eigenvalue(adapter.covariance)
    peak = np.abs(covariance_as_complex(adapter.covariance)).max()
    flagged = bool(adapter.read(model.STATUS) & LIMIT_FLAG)

    adapter.write(model.CONFIG, config_word(4, shifts, 30))
    negative_before = statistics.negative_alphas
    run_halves(adapter, beats[model.HALF_LENGTH:])
    negative = statistics.negative_alphas - negative_before

    passed = (not statistics.saturated_entries and silent > 0 and negative == 0 and flagged)
    print(f"smallest eigenvalue of Q {trained:.3g} after the signal, {silent:.3g} after the "
          f"silence; largest |Q| {peak:.1f} of {Q_RANGE:.0f}; {len(statistics.saturated_entries)} "
          f"saturated entries; LIMIT {'set' if flagged else 'not set'}; {negative} negative "
          f"alphas when the signal returns: {'pass' if passed else 'FAIL'}")
    return [] if passed else ["silence at s = 4"]


def check_s_change():
    print("\ns from 4 to 12 between halves")
    failures = []

    # Positive definite block with diagonal 2^24 and 2^26 and off-diagonal
    # parts of 2^24.2, then one update at s = 12 without signal
    adapter = started_adapter(P0_DEFAULT, config_word(4, (0, 0, 0), 1))
    off = round(2.0 ** 24.2)
    adapter.covariance[0][0] = (1 << 24, 0)
    adapter.covariance[1][1] = (1 << 26, 0)
    adapter.covariance[0][1] = (off, off)
    adapter.covariance[1][0] = (off, -off)
    before = smallest_eigenvalue(adapter.covariance)
    adapter.write(model.CONFIG, config_word(12, (0, 0, 0), 1))
    run_halves(adapter, [0] * model.HALF_LENGTH)
    after = smallest_eigenvalue(adapter.covariance)
    saturated = len(adapter.statistics.saturated_entries)
    passed = after > 0 and not saturated
    print(f"written block: smallest eigenvalue {before:.3g} before, {after:.3g} after, "
          f"{saturated} saturated entries: {'pass' if passed else 'FAIL'}")
    if not passed:
        failures.append("s from 4 to 12 on a written block")

    # A fit at s = 4 that continues at s = 12
    reference, observation = amplifier.capture_data(2 * model.HALF_LENGTH, -20.0, SEED + 4)
    beats = amplifier.beats(reference, observation)
    adapter = started_adapter(P0_DEFAULT, config_word(4, (0, 0, 0), 60))
    run_halves(adapter, beats[:model.HALF_LENGTH])
    adapter.write(model.CONFIG, config_word(12, (0, 0, 0), 20))
    run_halves(adapter, beats[model.HALF_LENGTH:])
    statistics = adapter.statistics
    after = smallest_eigenvalue(adapter.covariance)
    passed = after > 0 and not statistics.saturated_entries and not statistics.negative_alphas
    print(f"fit of 60 updates at s = 4, then 20 at s = 12: {statistics.saturated_writes} "
          f"saturated writes, {statistics.negative_alphas} negative alphas, smallest "
          f"eigenvalue {after:.3g}: {'pass' if passed else 'FAIL'}")
    if not passed:
        failures.append("s from 4 to 12 in a fit")
    return failures


def one_term_fit(observation, reference, halves):
    """A fit of the order-1 term at tap 0 alone, on constant samples.

    Q keeps only its entry of that term, so g, k and w of every other term
    stay 0 and the update is that of a one-term fit.
    """
    adapter = started_adapter(P0_DEFAULT, config_word(12, (0, 0, 0), model.MAX_UPDATES))
    for term in range(1, model.TERMS):
        adapter.covariance[term][term] = (0, 0)
    beat = ((observation & 0xFFFF) << 32) | (reference & 0xFFFF)
    for _ in range(halves):
        run_halves(adapter, [beat] * model.HALF_LENGTH)
    return adapter.coefficients[0][0]


def check_fraction_bits(halves=60):
    # e rounds to 0 below half an LSB of Q3.15, so at a term of 0.25 the fit
    # may rest up to 2 LSBs of w from its target.
    print(f"\nOne term of 0.25 at s = 12, from w = 1.0 to 1.06 in {halves * model.MAX_UPDATES} updates")
    observation = 1 << 13
    reference = round(1.06 * observation)
    target = reference * (1 << 15) // observation
    w = one_term_fit(observation, reference, halves)
    passed = abs(w - target) <= 2
    print(f"w = {w} against {target}, {w - target} LSBs of Q3.15: {'pass' if passed else 'FAIL'}")
    return [] if passed else ["fraction bits of the coefficient accumulators at s = 12"]


def drift_deltas(adapter, term=1, slope=100):
    """Runs the engine until idle; dT of each drift step from the change of wa.

    A drift step moves wa by exactly slope times dT, so the change of one
    term's I part gives the dT that the step applied.
    """
    deltas = []
    while True:
        before = adapter.accumulators[term][0]
        action = adapter.step()
        if action is None:
            return deltas
        if action == "drift":
            deltas.append((adapter.accumulators[term][0] - before) / slope)


def check_stale_half():
    print("\nHalf B captured at code 1000 while half A is processed, then a drift step at 1040")
    reference, observation = amplifier.capture_data(2 * model.HALF_LENGTH, -6.0, SEED + 5)
    beats = amplifier.beats(reference, observation)
    adapter = started_adapter(P0_DEFAULT, config_word(8, SHIFTS[-6.0], 20))
    adapter.write(model.CTRL, model.ENABLE)
    for term in range(model.TERMS):
        adapter.write(model.SLOPE_BASE + 8 * term, 100)
        adapter.write(model.SLOPE_BASE + 8 * term + 4, -50)
    adapter.tx_strobe(1000, beats[:model.HALF_LENGTH])
    adapter.advance(1)
    adapter.write(model.CMD, model.ARM)
    adapter.tx_strobe(1000, beats[model.HALF_LENGTH:])
    adapter.set_temperature(1040)
    adapter.write(model.CMD, model.DRIFT)
    steps = drift_deltas(adapter)
    reference_after_step = adapter.read(model.TEMP_REF)
    status = adapter.read(model.STATUS)
    adapter.write(model.CMD, model.DRIFT)
    steps += drift_deltas(adapter)

    updates = adapter.read(model.UPDATE_COUNT)
    passed = (steps == [40, 0] and reference_after_step == 1040 and updates == 20
              and status & model.ARMED and not status & (model.HALF0_FULL | model.HALF1_FULL))
    applied = ", ".join(f"{step:g}" for step in steps)
    print(f"steps applied [{applied}], TEMP_REF {reference_after_step} once the engine is idle, "
          f"{updates} updates, STATUS 0x{status:08x}: {'pass' if passed else 'FAIL'}")
    return [] if passed else ["a half captured before a drift step"]


def predistorter_output(beats, shifts, observation, targets):
    """Plain sum of the coefficients on the bus times the predistorter's basis."""
    coefficients = np.zeros(model.TERMS, dtype=complex)
    for beat, data in enumerate(beats):
        for position in range(4):
            word = (data >> (36 * position)) & ((1 << 36) - 1)
            c = complex(model.signed(word, 18), model.signed(word >> 18, 18)) / 2.0 ** 15
            coefficients[4 * beat + position] = c
    return float_basis(observation, shifts, targets) @ coefficients


def check_convention(halves=2, limit_db=-20.0):
    print(f"\nTransmit path rotated by +90 degrees, {halves} halves at s = 8, -6 dBFS")
    shifts = SHIFTS[-6.0]
    reference, observation = amplifier.capture_data(halves * model.HALF_LENGTH, -6.0, SEED + 6)
    observation = (-observation[1], observation[0])
    adapter = started_adapter(P0_DEFAULT, config_word(8, shifts, model.MAX_UPDATES))
    run_halves(adapter, amplifier.beats(reference, observation))

    targets = target_samples(halves, model.MAX_UPDATES)[-model.MAX_UPDATES:]
    d = (reference[0][targets] + 1j * reference[1][targets]) / 32768.0
    beats = model.coefficient_beats(adapter.sets[-1])
    output = predistorter_output(beats, shifts, observation, targets)
    nmse = 10 * np.log10(np.mean(np.abs(d - output) ** 2) / np.mean(np.abs(d) ** 2))
    c_0 = complex(*adapter.sets[-1][0]) / 2.0 ** 15
    passed = nmse <= limit_db
    print(f"c_0 on the bus {c_0:.4f}; plain sum of the bus coefficients against d: NMSE "
          f"{nmse:.1f} dB, limit {limit_db:.0f} dB: {'pass' if passed else 'FAIL'}")
    return [] if passed else ["the coefficients on the bus do not reproduce d"]


def main():
    parser = argparse.ArgumentParser(description="Checks the reference model's fit.")
    parser.add_argument("--model", default=os.path.dirname(os.path.abspath(__file__)),
                        help="folder of the dpd_model.py to check")
    parser.add_argument("--only", help="comma-separated checks: " + ", ".join(CHECKS))
    parser.add_argument("--range-scale", type=float, default=1.0,
                        help="scales the in-range update counts of operating_range "
                             "(1.5 takes every case past its edge)")
    arguments = parser.parse_args()
    names = arguments.only.split(",") if arguments.only else list(CHECKS)
    unknown = [name for name in names if name not in CHECKS]
    if unknown:
        parser.error(f"unknown checks {unknown}")
    load_model(arguments.model)
    print(f"model {os.path.join(os.path.abspath(arguments.model), 'dpd_model.py')}")

    results = None
    if "tracking" in names or "range" in names:
        cases = [(drive, s) for drive in SHIFTS for s in FORGETTING]
        with multiprocessing.Pool(THREADS, initializer=load_model,
                                  initargs=(arguments.model,)) as pool:
            results = pool.map(tracking_case, cases)

    failures = []
    for name in names:
        check = CHECKS[name]
        if name in ("tracking", "range"):
            failures += check(results)
        elif name == "operating_range":
            failures += check(arguments.range_scale)
        else:
            failures += check()

    print()
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print("PASS")
    return 0


CHECKS = {
    "tracking":        check_tracking,
    "range":           check_coefficient_range,
    "saturation":      check_saturation_symmetry,
    "reciprocal":      check_reciprocal,
    "alternate_s":     check_alternating_shift,
    "silence":         check_silence,
    "s_change":        check_s_change,
    "fraction_bits":   check_fraction_bits,
    "stale_half":      check_stale_half,
    "convention":      check_convention,
    "operating_range": check_operating_range,
}


if __name__ == "__main__":
    sys.exit(main())
