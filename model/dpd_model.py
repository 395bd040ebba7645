# ============================================================================
# dpd_model.py: bit-exact reference model of the adapter
# ============================================================================

import copy

TERMS       = 32
LANES       = 8
HALF_LENGTH = 512
TAP_COUNT   = 8
MAX_UPDATES = HALF_LENGTH - TAP_COUNT + 1

# Register addresses
ID              = 0x000
CTRL            = 0x004
CONFIG          = 0x008
P0              = 0x00C
CMD             = 0x010
STATUS          = 0x014
UPDATE_COUNT    = 0x018
OVERRUN_COUNT   = 0x01C
TURNAROUND      = 0x020
ALPHA_NEG_COUNT = 0x024
COMMIT_COUNT    = 0x028
TEMP_REF        = 0x02C
CAP_INDEX       = 0x030
CAP_DATA_LO     = 0x034
CAP_DATA_HI     = 0x038
COEF_BASE       = 0x100
SLOPE_BASE      = 0x200

# Reset values
VERSION      = 0x06
ID_VALUE     = 0xD9DA0000 | VERSION << 8 | LANES
CONFIG_RESET = 0x01F96428
P0_RESET     = 0x1000

# CTRL bits
ENABLE     = 1 << 0
AUTO_ARM   = 1 << 1
DRIFT_AUTO = 1 << 2
IRQ_COMMIT = 1 << 3
IRQ_ERROR  = 1 << 4
CTRL_MASK  = 0x1F

# CMD bits
RESTART = 1 << 0
ARM     = 1 << 1
DRIFT   = 1 << 2

# STATUS bits
INITIALIZED     = 1 << 0
BUSY            = 1 << 1
RESTART_PENDING = 1 << 2
DRIFT_PENDING   = 1 << 3
ARMED           = 1 << 4
HALF0_FULL      = 1 << 5
HALF1_FULL      = 1 << 6
CAPTURING       = 1 << 7
ALPHA_NEGATIVE  = 1 << 16
OVERRUN         = 1 << 17
COMMIT          = 1 << 18
LIMIT           = 1 << 19
STICKY_MASK     = ALPHA_NEGATIVE | OVERRUN | COMMIT | LIMIT

CONFIG_MASK = 0x01FF777F


class HermitianError(Exception):
    pass


class SpecificationError(Exception):
    pass


# ----------------------------------------------------------------------------
# Narrowing
# ----------------------------------------------------------------------------

def rnd(x, sh):
    if sh == 0:
        return x
    return (x + (1 << (sh - 1)) - (1 if x < 0 else 0)) >> sh


def sat(x, n):
    limit = (1 << (n - 1)) - 1
    if x > limit:
        return limit
    if x < -limit:
        return -limit
    return x


def rs(x, sh, n):
    return sat(rnd(x, sh), n)


def saturates(x, n):
    return abs(x) > (1 << (n - 1)) - 1


def require_width(x, n, name):
    if not -(1 << (n - 1)) <= x < (1 << (n - 1)):
        raise SpecificationError(f"{name} = {x} does not fit {n} bits")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ----------------------------------------------------------------------------
# Basis
# ----------------------------------------------------------------------------

def basis_terms(sample, shifts):
    """Terms u1, u3, u5, u7 of one observation sample (x_i, x_q)."""
    x_i, x_q = sample
    b_3, b_5, b_7 = shifts
    xe_i = 4 * x_i
    xe_q = 4 * x_q

    a1 = rs(x_i * x_i + x_q * x_q, 13, 18)
    a2 = rs(a1 * a1, 17, 18)
    a3 = rs(a2 * a1, 17, 18)

    u1 = (sat(xe_i, 18), sat(xe_q, 18))
    u3 = (rs(xe_i * a1, 17 - b_3, 18), rs(xe_q * a1, 17 - b_3, 18))
    u5 = (rs(xe_i * a2, 17 - b_5, 18), rs(xe_q * a2, 17 - b_5, 18))
    u7 = (rs(xe_i * a3, 17 - b_7, 18), rs(xe_q * a3, 17 - b_7, 18))
    return [u1, u3, u5, u7]


def basis_saturations(sample, shifts):
    """Number of term components of a sample that the narrowing clamped."""
    x_i, x_q = sample
    a1 = rs(x_i * x_i + x_q * x_q, 13, 18)
    a2 = rs(a1 * a1, 17, 18)
    a3 = rs(a2 * a1, 17, 18)
    count = 0
    for power, shift in zip((a1, a2, a3), shifts):
        for component in (x_i, x_q):
            if saturates(rnd(4 * component * power, 17 - shift), 18):
                count += 1
    return count


def basis_vector(tap_terms):
    """phi[8q + m] from the terms of the samples at taps m = 0 to 7."""
    return [tap_terms[m][q] for q in range(4) for m in range(TAP_COUNT)]


# ----------------------------------------------------------------------------
# Update steps
# ----------------------------------------------------------------------------

def step1_multiplier_operands(covariance):
    return [[(rs(entry_i, 14, 18), rs(entry_q, 14, 18))
             for entry_i, entry_q in row]
            for row in covariance]


def step2_product_vector(operands, phi):
    g = []
    for row in operands:
        sum_i = 0
        sum_q = 0
        for (q_i, q_q), (phi_i, phi_q) in zip(row, phi):
            sum_i += q_i * phi_i - q_q * phi_q
            sum_q += q_i * phi_q + q_q * phi_i
        require_width(sum_i, 42, "G_i")
        require_width(sum_q, 42, "G_q")
        g.append((rs(sum_i, 15, 18), rs(sum_q, 15, 18)))
    return g


def step3_quadratic_form(phi, g):
    """Returns alpha and whether it came out negative."""
    total = 0
    for (phi_i, phi_q), (g_i, g_q) in zip(phi, g):
        total += phi_i * g_i + phi_q * g_q
    require_width(total, 42, "A")
    alpha = rs(total, 17, 26)
    if alpha < 0:
        return 0, True
    return alpha, False


def step4_a_priori_error(w, phi, d):
    sum_i = 0
    sum_q = 0
    for (w_i, w_q), (phi_i, phi_q) in zip(w, phi):
        sum_i += w_i * phi_i + w_q * phi_q
        sum_q += w_i * phi_q - w_q * phi_i
    require_width(sum_i, 42, "S_i")
    require_width(sum_q, 42, "S_q")
    d_i, d_q = d
    return (rs(d_i * (1 << 17) - sum_i, 17, 18),
            rs(d_q * (1 << 17) - sum_q, 17, 18))


def step5_denominator(s, alpha):
    denominator = ((1 << s) - 1) * (1 << 8) + alpha
    position = denominator.bit_length() - 1
    if not 11 <= position <= 25:
        raise SpecificationError(f"leading one of D at {position}")
    return denominator, position


def step6_mantissa(denominator, position):
    if position <= 17:
        return min(denominator * (1 << (17 - position)), (1 << 18) - 1)
    return min(rnd(denominator, position - 17), (1 << 18) - 1)


SEED = [((1 << 25) // (129 + 2 * index) + 1) >> 1 for index in range(64)]


def step7_seed(mantissa):
    return SEED[(mantissa >> 11) & 63]


def step8_newton(mantissa, y):
    for _ in range(2):
        t = rnd(mantissa * y, 17)
        e2 = (1 << 18) - t
        y = min(rnd(y * e2, 17), (1 << 18) - 1)
    return y


def step9_vshift(position):
    return position - 8


def step10_downdate_shifts(g, vshift):
    """Returns hshift and T."""
    largest = max(max(abs(g_i), abs(g_q)) for g_i, g_q in g)
    eg = largest.bit_length()
    hshift = max(0, 2 * eg - 16)
    return hshift, max(0, 13 + vshift - hshift)


LIMIT_LEVEL = 1 << 30


def step1_limit(covariance):
    """True when a diagonal entry has reached half of full scale."""
    return any(covariance[j][j][0] >= LIMIT_LEVEL for j in range(TERMS))


def step11_downdate(covariance, g, y, hshift, shift_t, s, limited):
    """Writes Q in place and returns the entries whose write saturated."""
    saturated = []
    limit = (1 << 31) - 1
    for r in range(TERMS):
        g_r_i, g_r_q = g[r]
        row = covariance[r]
        for c in range(TERMS):
            g_c_i, g_c_q = g[c]
            h_i = g_r_i * g_c_i + g_r_q * g_c_q
            h_q = g_r_q * g_c_i - g_r_i * g_c_q
            require_width(h_i, 37, "h_i")
            require_width(h_q, 37, "h_q")
            hn_i = rs(h_i, hshift, 18)
            hn_q = rs(h_q, hshift, 18)
            entry = []
            for value, hn in zip(row[c], (hn_i, hn_q)):
                u = rnd(y * hn, shift_t)
                difference = value - u
                f = difference if limited else difference + rnd(difference, s)
                if abs(f) > limit:
                    saturated.append((r, c))
                entry.append(sat(f, 32))
            row[c] = (entry[0], entry[1])
    return saturated


WA_BITS = 30


def step12_coefficient_update(accumulators, g, y, vshift, e):
    """Writes the accumulators wa in place and returns the saturations."""
    e_i, e_q = e
    saturated = 0
    for j in range(TERMS):
        g_i, g_q = g[j]
        k_i = rs(g_i * y, 9 + vshift, 18)
        k_q = rs(g_q * y, 9 + vshift, 18)
        c_i = k_i * e_i + k_q * e_q
        c_q = k_q * e_i - k_i * e_q
        require_width(c_i, 37, "c_i")
        require_width(c_q, 37, "c_q")
        wa_i, wa_q = accumulators[j]
        sum_i = wa_i + rnd(c_i, 4)
        sum_q = wa_q + rnd(c_q, 4)
        saturated += saturates(sum_i, WA_BITS) + saturates(sum_q, WA_BITS)
        accumulators[j] = (sat(sum_i, WA_BITS), sat(sum_q, WA_BITS))
    return saturated


def coefficient_values(accumulators):
    """w = rs(wa, 12, 18), the coefficients as the error uses them."""
    return [(rs(wa_i, 12, 18), rs(wa_q, 12, 18)) for wa_i, wa_q in accumulators]


def predistorter_values(coefficients):
    """c = conj(w), as the bus and the registers carry them."""
    return [(w_i, -w_q) for w_i, w_q in coefficients]


def check_hermitian(covariance):
    for r in range(TERMS):
        for c in range(r, TERMS):
            entry_i, entry_q = covariance[r][c]
            mirror_i, mirror_q = covariance[c][r]
            if entry_i != mirror_i or entry_q != -mirror_q:
                raise HermitianError(
                    f"Q[{r}][{c}] = {covariance[r][c]} but "
                    f"Q[{c}][{r}] = {covariance[c][r]}")


class UpdateResult:
    def __init__(self):
        self.alpha_negative = False
        self.saturated_entries = []
        self.saturated_coefficients = 0
        self.error = None
        self.g = None
        self.limited = False


def update(covariance, accumulators, phi, d, s):
    """One update, steps 1 to 12, on Q and wa in place."""
    result = UpdateResult()

    result.limited = step1_limit(covariance)
    operands = step1_multiplier_operands(covariance)
    g = step2_product_vector(operands, phi)
    alpha, result.alpha_negative = step3_quadratic_form(phi, g)
    e = step4_a_priori_error(coefficient_values(accumulators), phi, d)

    denominator, position = step5_denominator(s, alpha)
    mantissa = step6_mantissa(denominator, position)
    y = step7_seed(mantissa)
    y = step8_newton(mantissa, y)
    vshift = step9_vshift(position)
    hshift, shift_t = step10_downdate_shifts(g, vshift)

    result.saturated_entries = step11_downdate(covariance, g, y, hshift, shift_t, s,
                                               result.limited)
    result.saturated_coefficients = step12_coefficient_update(accumulators, g, y, vshift, e)
    result.error = e
    result.g = g

    check_hermitian(covariance)
    return result


# ----------------------------------------------------------------------------
# Restart and drift
# ----------------------------------------------------------------------------

def restart_covariance(p0):
    return [[(p0 << 12, 0) if r == c else (0, 0) for c in range(TERMS)]
            for r in range(TERMS)]


def identity_coefficients():
    return [(1 << 15, 0)] + [(0, 0)] * (TERMS - 1)


def identity_accumulators():
    return [(1 << 27, 0)] + [(0, 0)] * (TERMS - 1)


def drift_step(accumulators, slopes, delta):
    """Moves wa in place by the slopes times dT and returns saturations.

    The slopes are in the predistorter's convention, so w moves by their
    conjugate.
    """
    require_width(delta, 13, "dT")
    saturated = 0
    for j in range(TERMS):
        slope_i = signed(slopes[j], 23)
        slope_q = signed(slopes[j] >> 23, 23)
        wa_i, wa_q = accumulators[j]
        sum_i = wa_i + slope_i * delta
        sum_q = wa_q - slope_q * delta
        saturated += saturates(sum_i, WA_BITS) + saturates(sum_q, WA_BITS)
        accumulators[j] = (sat(sum_i, WA_BITS), sat(sum_q, WA_BITS))
    return saturated


# ----------------------------------------------------------------------------
# Coefficient bus
# ----------------------------------------------------------------------------

def coefficient_word(coefficient):
    """One coefficient as 36 bits, Q over I."""
    c_i, c_q = coefficient
    return (unsigned(c_q, 18) << 18) | unsigned(c_i, 18)


def coefficient_beats(coefficients):
    """The eight 144-bit coef_data beats of a set."""
    beats = []
    for beat in range(8):
        data = 0
        for position in range(4):
            data |= coefficient_word(coefficients[4 * beat + position]) << (36 * position)
        beats.append(data)
    return beats


# ----------------------------------------------------------------------------
# Adapter
# ----------------------------------------------------------------------------

class HalfInHand:
    def __init__(self, index, s, shifts, updates):
        self.index = index
        self.s = s
        self.shifts = shifts
        self.updates = updates
        self.next_update = 0
        self.terms = {}


class Statistics:
    def __init__(self):
        self.updates = 0
        self.sets = 0
        self.restarts = 0
        self.drift_steps = 0
        self.dropped_drifts = 0
        self.negative_alphas = 0
        self.saturated_writes = 0
        self.saturated_entries = set()
        self.saturated_coefficients = 0
        self.saturated_basis = 0
        self.overruns = 0
        self.limited_updates = 0
        self.discarded_halves = 0


class Adapter:
    """The adapter as seen at its ports and registers, one action at a time.

    The engine's actions (take a half, one update, a restart, a drift step)
    are atomic here. advance() runs them in the order the schedule gives,
    so a caller places bus writes and strobes between them as time allows.
    """

    def __init__(self):
        self.capture_banks = [[None] * (HALF_LENGTH // 2) for _ in range(4)]
        self.slope_table = [None] * TERMS
        self.temp_code = 0
        self.core_reset()

    def core_reset(self):
        self.ctrl = 0
        self.config = CONFIG_RESET
        self.p0 = P0_RESET
        self.sticky = 0
        self.update_count = 0
        self.overrun_count = 0
        self.alpha_negative_count = 0
        self.commit_count = 0
        self.temperature_reference = 0
        self.reference_valid = False
        self.capture_index = 0
        self.capture_low_hold = 0
        self.capture_high_latch = 0
        self.coefficient_latch = 0
        self.slope_hold = 0
        self.slope_latch = 0

        self.initialized = False
        self.restart_pending = False
        self.drift_pending = False
        self.armed = False
        self.half_full = [False, False]
        self.half_temperature = [0, 0]
        self.capture_half = 0
        self.capturing = None
        self.engine_half = 0
        self.in_hand = None

        self.covariance = None
        self.accumulators = [(0, 0)] * TERMS
        self.sets = []
        self.statistics = Statistics()

    @property
    def coefficients(self):
        return coefficient_values(self.accumulators)

    @property
    def bus_coefficients(self):
        return predistorter_values(self.coefficients)

    def snapshot(self):
        return copy.deepcopy(self)

    # ------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------

    def configured_shift(self):
        return min(max(self.config & 0xF, 4), 12)

    def configured_order_shifts(self):
        return ((self.config >> 4) & 7, (self.config >> 8) & 7, (self.config >> 12) & 7)

    def configured_updates(self):
        updates = (self.config >> 16) & 0x1FF
        if updates == 0 or updates > MAX_UPDATES:
            return MAX_UPDATES
        return updates

    # ------------------------------------------------------------------
    # Register bus
    # ------------------------------------------------------------------

    def status(self):
        value = self.sticky
        value |= INITIALIZED if self.initialized else 0
        value |= BUSY if self.in_hand is not None else 0
        value |= RESTART_PENDING if self.restart_pending else 0
        value |= DRIFT_PENDING if self.drift_pending else 0
        value |= ARMED if self.armed else 0
        value |= HALF0_FULL if self.half_full[0] else 0
        value |= HALF1_FULL if self.half_full[1] else 0
        value |= CAPTURING if self.capturing is not None else 0
        return value

    def irq(self):
        """The irq level that the sticky flags and their enables give."""
        commit = self.sticky & COMMIT and self.ctrl & IRQ_COMMIT
        error = self.sticky & (OVERRUN | ALPHA_NEGATIVE) and self.ctrl & IRQ_ERROR
        return 1 if commit or error else 0

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CTRL:
            self.ctrl = data & CTRL_MASK
        elif address == CONFIG:
            self.config = data & CONFIG_MASK
        elif address == P0:
            self.p0 = data & 0xFFFF
        elif address == CMD:
            if data & RESTART:
                self.restart_pending = True
            if data & ARM:
                self.armed = True
            if data & DRIFT:
                self.drift_pending = True
        elif address == STATUS:
            self.sticky &= ~(data & STICKY_MASK)
        elif address == TEMP_REF:
            self.temperature_reference = data & 0xFFF
            self.reference_valid = True
        elif address == CAP_INDEX:
            self.capture_index = data & 0x3FF
        elif address == CAP_DATA_LO:
            self.capture_low_hold = data
        elif address == CAP_DATA_HI:
            bank, word = self.capture_index >> 8, self.capture_index & 0xFF
            self.capture_banks[bank][word] = (data << 32) | self.capture_low_hold
        elif SLOPE_BASE <= address < SLOPE_BASE + 8 * TERMS:
            term = (address - SLOPE_BASE) >> 3
            if address & 4:
                self.slope_table[term] = (unsigned(data, 23) << 23) | unsigned(self.slope_hold, 23)
            else:
                self.slope_hold = data

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == CTRL:
            return self.ctrl
        if address == CONFIG:
            return self.config
        if address == P0:
            return self.p0
        if address == CMD:
            return ((RESTART if self.restart_pending else 0)
                    | (ARM if self.armed else 0)
                    | (DRIFT if self.drift_pending else 0))
        if address == STATUS:
            return self.status()
        if address == UPDATE_COUNT:
            return self.update_count
        if address == OVERRUN_COUNT:
            return self.overrun_count
        if address == TURNAROUND:
            raise ValueError("TURNAROUND is a cycle count, which the model does not keep")
        if address == ALPHA_NEG_COUNT:
            return self.alpha_negative_count
        if address == COMMIT_COUNT:
            return self.commit_count
        if address == TEMP_REF:
            return self.temperature_reference
        if address == CAP_INDEX:
            return self.capture_index
        if address == CAP_DATA_LO:
            word = self.capture_banks[self.capture_index >> 8][self.capture_index & 0xFF]
            if word is None:
                raise ValueError("capture bank word read before it was written")
            self.capture_high_latch = word >> 32
            return word & 0xFFFFFFFF
        if address == CAP_DATA_HI:
            return self.capture_high_latch
        if COEF_BASE <= address < COEF_BASE + 8 * TERMS:
            term = (address - COEF_BASE) >> 3
            if address & 4:
                return self.coefficient_latch
            c_i, c_q = self.bus_coefficients[term]
            self.coefficient_latch = unsigned(c_q, 32)
            return unsigned(c_i, 32)
        if SLOPE_BASE <= address < SLOPE_BASE + 8 * TERMS:
            term = (address - SLOPE_BASE) >> 3
            if address & 4:
                return self.slope_latch
            entry = self.slope_table[term]
            if entry is None:
                raise ValueError(f"slope {term} read before it was written")
            self.slope_latch = unsigned(signed(entry >> 23, 23), 32)
            return unsigned(signed(entry, 23), 32)
        return 0

    # ------------------------------------------------------------------
    # Slot timing and capture
    # ------------------------------------------------------------------

    def tx_strobe(self, temperature, beats):
        """A tdd_tx_strobe at temperature code, followed by 512 beats."""
        if not self.start_capture(temperature):
            return False
        self.finish_capture(beats)
        return True

    def start_capture(self, temperature):
        """The strobe alone; the half is filled by finish_capture."""
        self.temp_code = temperature & 0xFFF
        half = self.capture_half
        if not self.armed or self.capturing is not None:
            return False
        if self.half_full[half]:
            self.overrun_count = min(self.overrun_count + 1, 0xFFFF)
            self.sticky |= OVERRUN
            self.statistics.overruns += 1
            return False

        self.armed = bool(self.ctrl & AUTO_ARM)
        self.capturing = half
        self.half_temperature[half] = self.temp_code
        return True

    def finish_capture(self, beats):
        """The 512 beats of the running capture, unless a drift step ended it."""
        half = self.capturing
        if half is None:
            return False
        if len(beats) != HALF_LENGTH:
            raise ValueError("a capture takes 512 beats")

        reference_bank = self.capture_banks[half]
        observation_bank = self.capture_banks[2 + half]
        for word in range(HALF_LENGTH // 2):
            low = beats[2 * word]
            high = beats[2 * word + 1]
            reference_bank[word] = ((high & 0xFFFFFFFF) << 32) | (low & 0xFFFFFFFF)
            observation_bank[word] = ((high >> 32) << 32) | (low >> 32)
        self.half_full[half] = True
        self.capturing = None
        self.capture_half ^= 1
        if self.ctrl & AUTO_ARM:
            self.armed = True
        return True

    def rx_strobe(self):
        if self.ctrl & DRIFT_AUTO:
            self.drift_pending = True

    def set_temperature(self, temperature):
        self.temp_code = temperature & 0xFFF

    def sample(self, bank, index):
        word = self.capture_banks[bank][index >> 1]
        value = (word >> (32 * (index & 1))) & 0xFFFFFFFF
        return (signed(value, 16), signed(value >> 16, 16))

    # ------------------------------------------------------------------
    # Engine
    # ------------------------------------------------------------------

    def send_set(self):
        self.sets.append(list(self.bus_coefficients))
        self.commit_count = (self.commit_count + 1) & 0xFFFF
        self.sticky |= COMMIT
        self.statistics.sets += 1

    def run_restart(self):
        self.restart_pending = False
        self.covariance = restart_covariance(self.p0)
        self.accumulators = identity_accumulators()
        self.initialized = True
        self.statistics.restarts += 1
        self.send_set()

    # From release 2.1 a step without a valid T_ref is dropped at its start:
    # the request clears and nothing else changes.
    def run_drift(self):
        self.drift_pending = False
        if not self.reference_valid:
            self.statistics.dropped_drifts += 1
            return False
        delta = self.temp_code - self.temperature_reference
        self.accumulators = list(self.accumulators)
        self.statistics.saturated_coefficients += drift_step(
            self.accumulators, self.slope_table, delta)
        self.temperature_reference = self.temp_code
        self.statistics.drift_steps += 1
        self.discard_captures()
        self.send_set()
        return True

    # Halves filled before the step hold samples of the old temperature, so
    # they are dropped and the capture is armed again to refill them.
    def discard_captures(self):
        if self.capturing is None and not any(self.half_full):
            return
        self.statistics.discarded_halves += sum(self.half_full) + (self.capturing is not None)
        self.half_full = [False, False]
        self.capturing = None
        self.capture_half = self.engine_half
        self.armed = True

    def can_take_half(self):
        return (self.in_hand is None
                and self.ctrl & ENABLE
                and self.initialized
                and not self.restart_pending
                and not self.drift_pending
                and self.half_full[self.engine_half])

    def take_half(self):
        half = self.engine_half
        self.in_hand = HalfInHand(half, self.configured_shift(),
                                  self.configured_order_shifts(),
                                  self.configured_updates())
        self.temperature_reference = self.half_temperature[half]
        self.reference_valid = True

    def observation_terms(self, index):
        half = self.in_hand
        if index not in half.terms:
            sample = self.sample(2 + half.index, index)
            half.terms[index] = basis_terms(sample, half.shifts)
            self.statistics.saturated_basis += basis_saturations(sample, half.shifts)
        return half.terms[index]

    def run_update(self):
        half = self.in_hand
        i = half.next_update
        newest = i + TAP_COUNT - 1
        phi = basis_vector([self.observation_terms(newest - m) for m in range(TAP_COUNT)])
        d = self.sample(half.index, newest)

        self.accumulators = list(self.accumulators)
        result = update(self.covariance, self.accumulators, phi, d, half.s)

        statistics = self.statistics
        statistics.updates += 1
        statistics.saturated_writes += len(result.saturated_entries)
        statistics.saturated_entries.update(result.saturated_entries)
        statistics.saturated_coefficients += result.saturated_coefficients
        if result.limited:
            statistics.limited_updates += 1
            self.sticky |= LIMIT
        if result.alpha_negative:
            statistics.negative_alphas += 1
            self.alpha_negative_count = min(self.alpha_negative_count + 1, 0xFFFF)
            self.sticky |= ALPHA_NEGATIVE
        self.update_count = (self.update_count + 1) & 0xFFFFFFFF

        half.next_update += 1
        if half.next_update == half.updates:
            self.half_full[half.index] = False
            self.engine_half ^= 1
            self.in_hand = None
            self.send_set()
        return result

    def step(self):
        """Runs the next engine action; returns its name or None when idle."""
        if self.restart_pending:
            self.run_restart()
            return "restart"
        if self.in_hand is not None:
            self.run_update()
            return "update"
        if self.drift_pending:
            return "drift" if self.run_drift() else "dropped"
        if self.can_take_half():
            self.take_half()
            return "take"
        return None

    def advance(self, updates=None):
        """Runs engine actions until idle, or until `updates` updates ran."""
        done = 0
        while True:
            if updates is not None and done == updates and self.in_hand is not None \
                    and not self.restart_pending:
                return done
            action = self.step()
            if action is None:
                return done
            if action == "update":
                done += 1
