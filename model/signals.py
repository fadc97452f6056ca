"""Synthetic ducting signals for the vector cases and the evaluation."""

import numpy as np

from ric_model import SAMPLES, STORE_BASE


def reference_sequence(seed, occupied=0.8, rms=36.0):
    """One period of an OFDM-like aggressor reference, as 8-bit I and Q."""
    rng = np.random.RandomState(seed)
    bins = np.fft.fftfreq(SAMPLES)
    used = (np.abs(bins) <= occupied / 2) & (bins != 0)
    symbols = (rng.randint(0, 2, SAMPLES) * 2 - 1) + 1j * (rng.randint(0, 2, SAMPLES) * 2 - 1)
    spectrum = np.where(used, symbols, 0)
    wave = np.fft.ifft(spectrum)
    wave *= rms / np.sqrt(np.mean(np.abs(wave) ** 2))
    ref_i = np.clip(np.round(wave.real), -127, 127).astype(np.int64)
    ref_q = np.clip(np.round(wave.imag), -127, 127).astype(np.int64)
    return ref_i, ref_q


def delayed(ref_i, ref_q, delay):
    """The periodic reference delayed by a fractional number of samples."""
    spectrum = np.fft.fft(ref_i + 1j * ref_q)
    bins = np.fft.fftfreq(SAMPLES)
    return np.fft.ifft(spectrum * np.exp(-2j * np.pi * bins * delay))


def channels(seed, count=8, gain=1.0, spread=0.3):
    """Complex gain of the path to each antenna."""
    rng = np.random.RandomState(seed)
    amplitude = gain * (1.0 + spread * (rng.rand(count) - 0.5))
    return amplitude * np.exp(2j * np.pi * rng.rand(count))


def store_writes(candidate, ref_i, ref_q):
    """AHB (address, data) pairs that load one candidate."""
    writes = []
    for word in range(SAMPLES // 4):
        for part in range(2):
            data = 0
            for offset in range(2):
                sample = 4 * word + 2 * part + offset
                entry = (int(ref_i[sample]) & 0xFF) | (int(ref_q[sample]) & 0xFF) << 8
                data |= entry << (16 * offset)
            writes.append((STORE_BASE + 0x1000 * candidate + 8 * word + 4 * part, data))
    return writes


class Stream:
    """Input bus contents, one entry per core cycle."""

    def __init__(self, cycles):
        self.valid = np.zeros(cycles, np.int64)
        self.clip = np.zeros(cycles, np.int64)
        self.ant = np.zeros(cycles, np.int64)
        self.i = np.zeros(cycles, np.int64)
        self.q = np.zeros(cycles, np.int64)

    def __getitem__(self, name):
        return getattr(self, name)

    def put(self, cycles, antennas, values):
        """Drive complex values at the given cycles, rounding and saturating as the front end does."""
        cycles = np.asarray(cycles)
        real = np.round(values.real)
        imag = np.round(values.imag)
        clipped = (np.abs(real) > 32767) | (np.abs(imag) > 32767)
        self.valid[cycles] = 1
        self.ant[cycles] = antennas
        self.i[cycles] = np.clip(real, -32768, 32767).astype(np.int64)
        self.q[cycles] = np.clip(imag, -32768, 32767).astype(np.int64)
        self.clip[cycles] = clipped.astype(np.int64)


def complex_noise(rng, shape, rms):
    return rms * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2)
