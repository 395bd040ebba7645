# ============================================================================
# amplifier.py: synthetic power amplifier and its capture beats
# ============================================================================

import numpy as np

FULL_SCALE = 32767


def lowpass(cutoff, length=63):
    """Windowed-sinc lowpass, cutoff in cycles per sample."""
    n = np.arange(length) - (length - 1) / 2
    taps = 2 * cutoff * np.sinc(2 * cutoff * n) * np.blackman(length)
    return taps / taps.sum()


def drive_signal(count, peak_dbfs, seed, bandwidth=0.4, papr_db=8.0):
    """Band-limited complex drive with crest-factor clipping, scaled to its peak."""
    rng = np.random.default_rng(seed)
    taps = lowpass(bandwidth / 2)
    white = rng.standard_normal(count + len(taps)) + 1j * rng.standard_normal(count + len(taps))
    signal = np.convolve(white, taps, mode="valid")[:count]

    rms = np.sqrt(np.mean(np.abs(signal) ** 2))
    limit = rms * 10 ** (papr_db / 20)
    magnitude = np.maximum(np.abs(signal), 1e-30)
    signal = np.where(magnitude > limit, signal * limit / magnitude, signal)
    return signal * (10 ** (peak_dbfs / 20) / np.max(np.abs(signal)))


class Amplifier:
    """Memory polynomial of orders 1, 3 and 5 over three taps.

    The static gain 1 + beta3 r^2 + beta5 r^4, with r the drive relative to
    its peak, is 1 dB down and 4 degrees behind at the peak.
    """

    def __init__(self, peak_dbfs, compression_db=1.0, am_pm_degrees=-4.0):
        self.peak = 10 ** (peak_dbfs / 20)
        gain_at_peak = 10 ** (-compression_db / 20) * np.exp(1j * np.radians(am_pm_degrees))
        beta3 = (gain_at_peak - 1) / 1.25
        beta5 = 0.25 * beta3
        self.nonlinear = [beta3 / self.peak ** 2, beta5 / self.peak ** 4]
        self.linear_taps = np.array([1.0, 0.08 * np.exp(0.5j), -0.03])
        self.nonlinear_taps = np.array([1.0, 0.15 * np.exp(-0.8j), 0.05])

    def output(self, drive):
        power = np.abs(drive) ** 2
        distortion = drive * (self.nonlinear[0] * power + self.nonlinear[1] * power ** 2)
        linear = np.convolve(drive, self.linear_taps)[:len(drive)]
        nonlinear = np.convolve(distortion, self.nonlinear_taps)[:len(drive)]
        return linear + nonlinear


def quantize(signal):
    """Complex signal to 16-bit I and Q integers."""
    i = np.clip(np.round(signal.real * 32768), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    q = np.clip(np.round(signal.imag * 32768), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    return i, q


def capture_data(count, peak_dbfs, seed, noise_dbc=-65.0):
    """Reference (drive) and observation (amplifier output) samples."""
    drive = drive_signal(count, peak_dbfs, seed)
    observation = Amplifier(peak_dbfs).output(drive)
    rng = np.random.default_rng(seed + 1)
    rms = np.sqrt(np.mean(np.abs(observation) ** 2))
    noise = rng.standard_normal(count) + 1j * rng.standard_normal(count)
    observation = observation + noise * rms * 10 ** (noise_dbc / 20) / np.sqrt(2)
    return quantize(drive), quantize(observation)


def beats(reference, observation):
    """64-bit capture beats: reference I, Q then observation I, Q."""
    ref_i, ref_q = reference
    obs_i, obs_q = observation
    words = []
    for values in zip(ref_i, ref_q, obs_i, obs_q):
        word = 0
        for position, value in enumerate(values):
            word |= (int(value) & 0xFFFF) << (16 * position)
        words.append(word)
    return words
