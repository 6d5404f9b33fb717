"""Burst and channel generation for the test cases.
Bursts are built from the model's encoder, then shaped, rotated, summed with noise and quantized."""

import math

import numpy as np

import limonite_model as model


class Burst:
    """One burst in a slot: offset in samples, amplitude and phase of its complex gain,
    and a frequency offset in radians per sample."""

    def __init__(self, offset, amplitude, phase=0.0, frequency=0.0, header=model.DEFAULT_HEADER,
                 payload=None):
        self.offset = offset
        self.amplitude = amplitude
        self.phase = phase
        self.frequency = frequency
        self.header = header
        self.payload = payload
        self.bits = None

    def draw(self, rng):
        if self.payload is None:
            self.payload = [int(bit) for bit in rng.integers(0, 2, model.PAYLOAD_BITS)]
        self.bits = model.burst_bits(self.header, self.payload)
        return self

    def waveform(self):
        """Complex samples of the burst over the 512 slot positions."""
        symbol_i, symbol_q = model.burst_symbols(self.bits)
        symbols = symbol_i + 1j * symbol_q
        signal = np.zeros(model.SLOT_SAMPLES, dtype=complex)
        positions = np.arange(model.SLOT_SAMPLES)
        index = (positions - self.offset) // 2
        inside = (index >= 0) & (index < model.SYMBOLS)
        rotation = np.exp(1j * (self.phase + self.frequency * positions))
        signal[inside] = self.amplitude * rotation[inside] * symbols[index[inside]]
        return signal


def amplitude_below(amplitude, decibels):
    return amplitude * 10 ** (-decibels / 20)


def quantize(signal):
    """Round to the nearest integer and saturate to 12 bits, each part."""
    samples_i = np.clip(np.floor(signal.real + 0.5), -2048, 2047).astype(np.int64)
    samples_q = np.clip(np.floor(signal.imag + 0.5), -2048, 2047).astype(np.int64)
    return samples_i, samples_q


def slot_samples(bursts, noise_sigma, rng):
    """The 512 quantized samples of a slot holding the given bursts and Gaussian noise."""
    signal = np.zeros(model.SLOT_SAMPLES, dtype=complex)
    for burst in bursts:
        signal += burst.draw(rng).waveform()
    noise = rng.normal(0.0, noise_sigma, (2, model.SLOT_SAMPLES))
    return quantize(signal + noise[0] + 1j * noise[1])


def random_phase(rng):
    return float(rng.uniform(-math.pi, math.pi))


def random_frequency(rng, largest_turn=0.3):
    """A frequency offset that turns the phase by at most largest_turn radians over a slot."""
    return float(rng.uniform(-largest_turn, largest_turn)) / model.SLOT_SAMPLES
