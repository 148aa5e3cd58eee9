"""Subarray sample streams for the test cases and the loop studies."""

from dataclasses import dataclass

import numpy as np

FULL_SCALE = 2047


@dataclass
class Path:
    delay: float
    gain: float
    phase: float


def constant_modulus_source(count, rng, samples_per_symbol=4, bandwidth_time=0.5):
    """Unit-modulus GMSK-like baseband, so the modulus is constant at every sample."""
    symbols = rng.choice([-1.0, 1.0], size=count // samples_per_symbol + 8)
    frequency = np.repeat(symbols, samples_per_symbol)
    sigma = np.sqrt(np.log(2)) / (2 * np.pi * bandwidth_time) * samples_per_symbol
    span = np.arange(-3 * samples_per_symbol, 3 * samples_per_symbol + 1)
    pulse = np.exp(-span ** 2 / (2 * sigma ** 2))
    pulse /= pulse.sum()
    frequency = np.convolve(frequency, pulse, mode="same")
    phase = np.pi / 2 / samples_per_symbol * np.cumsum(frequency)
    return np.exp(1j * phase[:count])


def delayed(signal, delay):
    """Circular fractional delay of a long record by `delay` samples."""
    count = len(signal)
    frequency = np.fft.fftfreq(count)
    return np.fft.ifft(np.fft.fft(signal) * np.exp(-2j * np.pi * frequency * delay))


def streams(source, paths, rng, level_dbfs=-12.0, snr_db=20.0, steps=()):
    """Quantized 12-bit I and Q per subarray, shape (beats, 4).

    steps: (subarray, first sample, samples) delay steps applied by the front end.
    """
    count = len(source)
    amplitude = FULL_SCALE * 10 ** (level_dbfs / 20)
    noise_rms = amplitude * 10 ** (-snr_db / 20)
    samples_i = np.zeros((count, len(paths)), dtype=np.int64)
    samples_q = np.zeros((count, len(paths)), dtype=np.int64)
    for k, path in enumerate(paths):
        rotation = path.gain * np.exp(1j * path.phase)
        received = rotation * delayed(source, path.delay)
        extra = 0
        for subarray, first, samples in steps:
            if subarray != k:
                continue
            extra += samples
            received[first:] = (rotation * delayed(source, path.delay + extra))[first:]
        noise = noise_rms / np.sqrt(2) * (rng.standard_normal(count)
                                          + 1j * rng.standard_normal(count))
        received = amplitude * received + noise
        samples_i[:, k] = np.clip(np.round(received.real), -2048, 2047)
        samples_q[:, k] = np.clip(np.round(received.imag), -2048, 2047)
    return samples_i, samples_q
