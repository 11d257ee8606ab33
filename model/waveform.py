"""NPRACH preambles (3GPP TS 36.211, section 10.1.6) as the front end delivers them."""

import math

import numpy as np

from prd_model import CANDIDATES, SYMBOL_SAMPLES, SYMBOLS_PER_GROUP, candidate_tone, hop_pattern

SAMPLE_RATE = 240e3
FULL_SCALE = 32767

# a 40 ms pause after every 64 repetitions (256 groups) when there are more
GROUPS_PER_BURST = 256
PAUSE_SAMPLES = 40 * 240


def group_start(config, group):
    group_length = config.cp_samples + SYMBOLS_PER_GROUP * SYMBOL_SAMPLES
    return group * group_length + (group // GROUPS_PER_BURST) * PAUSE_SAMPLES


def preamble_length(config):
    groups = 4 << config.repetitions
    return group_start(config, groups - 1) + config.cp_samples + SYMBOLS_PER_GROUP * SYMBOL_SAMPLES


class UE:
    """One preamble: start subcarrier (candidate), per-antenna channel, delay and frequency offset."""

    def __init__(self, candidate, gains, phases, delay=0, frequency_offset=0.0):
        assert 0 <= candidate < CANDIDATES
        self.candidate = candidate
        self.gains = list(gains)
        self.phases = list(phases)
        self.delay = delay
        self.frequency_offset = frequency_offset

    @classmethod
    def random(cls, rng, candidate, amplitude, delay=0, frequency_offset=0.0, spread=0.3):
        gains = [amplitude * rng.uniform(1 - spread, 1 + spread) for _ in range(4)]
        phases = [rng.uniform(0, 2 * math.pi) for _ in range(4)]
        return cls(candidate, gains, phases, delay, frequency_offset)

    def __repr__(self):
        return 'UE(candidate=%d, delay=%d, offset=%.1f Hz, gains=%s)' % (
            self.candidate, self.delay, self.frequency_offset, ', '.join('%.0f' % g for g in self.gains))


def preamble(config, candidate):
    """Transmitted baseband of one preamble at 240 ksps, from the occasion's first sample.

    Every symbol group restarts its phase at the end of its CP, and subcarrier n
    sits at (n - 24 + 1/2) x 3.75 kHz.
    """
    cp = config.cp_samples
    groups = 4 << config.repetitions
    pattern = hop_pattern(config.cell_id, groups)[candidate % 12]
    length = preamble_length(config)
    signal = np.zeros(length, dtype=complex)
    group_length = cp + SYMBOLS_PER_GROUP * SYMBOL_SAMPLES
    t = np.arange(group_length) - cp
    for group in range(groups):
        subcarrier = candidate_tone(config.offset, candidate, pattern[group])
        base = group_start(config, group)
        signal[base:base + group_length] = np.exp(2j * np.pi * (subcarrier - 24 + 0.5) * t / SYMBOL_SAMPLES)
    return signal


def received(config, start_sample, ues, length=None):
    """Noiseless four-antenna signal of an occasion after the front end's mixer.

    start_sample is the carrier's sample count at the occasion's first beat,
    counted from the first sample of the run. The mixer exp(-j pi 3.75 kHz t)
    runs freely from that first sample and is never reset.
    """
    if length is None:
        length = preamble_length(config)
    absolute = start_sample + np.arange(length)
    total = np.zeros((length, 4), dtype=complex)
    for ue in ues:
        transmitted = preamble(config, ue.candidate)
        delayed = np.zeros(length, dtype=complex)
        count = min(length - ue.delay, len(transmitted))
        delayed[ue.delay:ue.delay + count] = transmitted[:count]
        delayed *= np.exp(2j * np.pi * ue.frequency_offset * absolute / SAMPLE_RATE)
        for antenna in range(4):
            total[:, antenna] += ue.gains[antenna] * np.exp(1j * ue.phases[antenna]) * delayed
    total *= np.exp(-1j * np.pi * absolute / SYMBOL_SAMPLES)[:, None]
    return total


def add_noise(signal, sigma, rng):
    if sigma <= 0:
        return signal
    noise = np.array([[complex(rng.gauss(0, sigma), rng.gauss(0, sigma)) for _ in range(4)]
                      for _ in range(signal.shape[0])])
    return signal + noise


def quantize(signal):
    """Round to 16-bit I/Q and pack four antennas into 128-bit beat words."""
    re = np.clip(np.round(signal.real), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    im = np.clip(np.round(signal.imag), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    words = []
    for row in range(signal.shape[0]):
        data = 0
        for antenna in range(4):
            word = (int(re[row, antenna]) & 0xffff) | ((int(im[row, antenna]) & 0xffff) << 16)
            data |= word << (32 * antenna)
        words.append(data)
    return words


def occasion_beats(config, start_sample, ues, sigma, rng, length=None):
    return quantize(add_noise(received(config, start_sample, ues, length), sigma, rng))


def expected_phase(config, frequency_offset):
    """Correlation phase of a frequency offset over one symbol group, in 1/4096 turn."""
    group_time = (config.cp_samples + SYMBOLS_PER_GROUP * SYMBOL_SAMPLES) / SAMPLE_RATE
    return (frequency_offset * group_time * 4096) % 4096
