import math
from dataclasses import dataclass

import numpy as np

SAMPLES = 256
SCATTERER_CHUNK = 64


@dataclass(frozen=True)
class Acquisition:
    sample_rate: float = 10e6
    sound_speed: float = 1540.0
    channels: int = 32
    pitch: float = 0.3e-3
    centre_frequency: float = 5e6
    demodulation_frequency: float = 5e6
    fractional_bandwidth: float = 0.6
    angle: float = 0.0
    skip: int = 0

    @property
    def unit(self):
        return self.sound_speed / self.sample_rate

    @property
    def element_x(self):
        return (np.arange(self.channels) - (self.channels - 1) / 2) * self.pitch

    @property
    def envelope_sigma(self):
        # gaussian envelope whose spectrum is 6 dB down at the band edges
        return math.sqrt(2 * math.log(2)) / (math.pi * self.fractional_bandwidth * self.centre_frequency)


@dataclass
class Phantom:
    positions: np.ndarray
    velocities: np.ndarray
    amplitudes: np.ndarray

    def at(self, time):
        return self.positions + self.velocities * time


def random_field(rng, count, x_span, z_span):
    x = rng.uniform(x_span[0], x_span[1], count)
    z = rng.uniform(z_span[0], z_span[1], count)
    return np.stack([x, z], axis=1)


def moving_field(seed, count, x_span, z_span, velocity, amplitude):
    rng = np.random.default_rng(seed)
    positions = random_field(rng, count, x_span, z_span)
    velocities = np.tile(np.asarray(velocity, dtype=float), (count, 1))
    amplitudes = amplitude * rng.standard_normal(count)
    return Phantom(positions, velocities, amplitudes)


def vessel(seed, count, x_span, z_span, depth, radius, inclination, peak_velocity, amplitude, tissue_amplitude):
    rng = np.random.default_rng(seed)
    positions = random_field(rng, count, x_span, z_span)

    # distance across the vessel axis, which passes through (0, depth)
    direction = np.array([math.cos(inclination), math.sin(inclination)])
    normal = np.array([-direction[1], direction[0]])
    across = (positions - np.array([0.0, depth])) @ normal
    inside = np.abs(across) < radius

    speed = np.where(inside, peak_velocity * (1 - (across / radius) ** 2), 0.0)
    velocities = speed[:, None] * direction[None, :]
    amplitudes = rng.standard_normal(count) * np.where(inside, amplitude, tissue_amplitude)
    return Phantom(positions, velocities, amplitudes)


def window(acquisition, positions, amplitudes, noise=0.0, rng=None):
    x = positions[:, 0]
    z = positions[:, 1]
    c = acquisition.sound_speed
    transmit = (z * math.cos(acquisition.angle) + x * math.sin(acquisition.angle)) / c
    receive = np.hypot(x[:, None] - acquisition.element_x[None, :], z[:, None]) / c
    delay = transmit[:, None] + receive

    times = (acquisition.skip + np.arange(SAMPLES)) / acquisition.sample_rate
    sigma = acquisition.envelope_sigma
    offset = acquisition.centre_frequency - acquisition.demodulation_frequency
    signal = np.zeros((SAMPLES, acquisition.channels), dtype=complex)

    for first in range(0, len(amplitudes), SCATTERER_CHUNK):
        part = slice(first, first + SCATTERER_CHUNK)
        lag = times[:, None, None] - delay[None, part, :]
        envelope = np.exp(-0.5 * (lag / sigma) ** 2)
        phase = 2 * math.pi * (offset * lag - acquisition.demodulation_frequency * delay[None, part, :])
        signal += np.einsum("snc,n->sc", envelope * np.exp(1j * phase), amplitudes[part])

    if noise:
        signal += noise * (rng.standard_normal(signal.shape) + 1j * rng.standard_normal(signal.shape))

    in_phase = np.clip(np.rint(signal.real), -32768, 32767).astype(np.int64)
    quadrature = np.clip(np.rint(signal.imag), -32768, 32767).astype(np.int64)
    return in_phase, quadrature


def emissions(acquisition, phantom, count, prf, seed, noise=0.0, first=0):
    rng = np.random.default_rng(seed)
    windows = []
    for e in range(first, first + count):
        windows.append(window(acquisition, phantom.at(e / prf), phantom.amplitudes, noise, rng))
    return windows


def clipped(windows):
    return sum(int(np.count_nonzero(np.abs(part) >= 32767)) for pair in windows for part in pair)
