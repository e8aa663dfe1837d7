"""Receive signals for the cases: donor carrier, frequency offset, noise and echo."""

import math

import numpy as np

from ecr_model import SAMPLE_RATE, pack_samples, unpack_samples

FFT_SIZE = 512
CYCLIC_PREFIX = 36
SYMBOL_LENGTH = FFT_SIZE + CYCLIC_PREFIX

# 24 resource blocks of 12 subcarriers at 30 kHz fill a 10 MHz carrier
OCCUPIED = 288


class Donor:
    """OFDM carrier on both branches, with a frequency offset that can change."""

    def __init__(self, rng, level, offset_hz=0.0, occupied=OCCUPIED):
        self.rng = rng
        self.occupied = occupied
        self.level = level
        self.offset_hz = offset_hz
        self.phase = 0.0
        self.symbol_index = 0
        self.position = SYMBOL_LENGTH
        self.symbol = None
        self.active = lambda index: True

        subcarriers = np.arange(-occupied // 2, occupied // 2)
        self.bins = subcarriers % FFT_SIZE

    def _new_symbol(self):
        symbol = np.zeros((2, SYMBOL_LENGTH), dtype=complex)
        if self.active(self.symbol_index):
            for branch in range(2):
                bits = self.rng.integers(0, 2, size=(2, self.occupied))
                qpsk = ((1 - 2 * bits[0]) + 1j * (1 - 2 * bits[1])) / math.sqrt(2)
                spectrum = np.zeros(FFT_SIZE, dtype=complex)
                spectrum[self.bins] = qpsk
                body = np.fft.ifft(spectrum) * FFT_SIZE / math.sqrt(self.occupied)
                symbol[branch] = np.concatenate((body[-CYCLIC_PREFIX:], body))
        self.symbol = symbol * self.level * math.sqrt(2)
        self.symbol_index += 1
        self.position = 0

    def next(self):
        """Next sample of both branches, offset applied, in receive LSBs."""
        if self.position == SYMBOL_LENGTH:
            self._new_symbol()
        value = self.symbol[:, self.position] * complex(math.cos(self.phase), math.sin(self.phase))
        self.position += 1
        self.phase = math.fmod(self.phase + 2 * math.pi * self.offset_hz / SAMPLE_RATE, 2 * math.pi)
        return value


class EchoPath:
    """Coupling from the transmit samples back into the receive input.

    The coupling h[i][j][d] is in full-scale terms, so a tap of h * 2**23
    cancels it. Lag d couples x(n - 4 - delay - d) into receive sample n.
    """

    def __init__(self, coupling, delay=0):
        self.coupling = np.asarray(coupling, dtype=complex)
        self.delay = delay
        lags = self.coupling.shape[2]
        self.history = np.zeros((2, lags + 4 + delay), dtype=complex)

    def echo(self):
        lags = self.coupling.shape[2]
        start = 3 + self.delay
        reference = self.history[:, start:start + lags]
        return np.einsum("ijd,jd->i", self.coupling, reference) / 4

    def transmitted(self, tx_data):
        samples = unpack_samples(tx_data, 2, 14)
        self.history[:, 1:] = self.history[:, :-1].copy()
        self.history[:, 0] = [complex(real, imag) for real, imag in samples]

    def loop_gain(self, gain=4096):
        return np.abs(self.coupling).sum(axis=(1, 2)).max() * gain / 4096


def noise(rng, rms):
    return (rng.normal(0, rms, 2) + 1j * rng.normal(0, rms, 2)) if rms else np.zeros(2, dtype=complex)


def quantize(values):
    """Round to 12-bit receive samples with saturation and pack a beat."""
    samples = []
    for value in values:
        real = int(min(2047, max(-2048, math.floor(value.real + 0.5))))
        imag = int(min(2047, max(-2048, math.floor(value.imag + 0.5))))
        samples.append((real, imag))
    return pack_samples(samples, 12)

