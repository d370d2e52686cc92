"""Radar scenes for the testbench: phase codes, Doppler-shifted coefficients,
interpulse phasors and sampled echoes of meteor heads in receiver noise."""

import numpy as np

from mhd_model import BINS, LANES, PULSE_SAMPLES

# Bin b is matched to a Doppler shift of (b - 7.5) * spacing cycles a sample,
# and the phasors assume this many samples between the pulses of a pair.
INTERPULSE_SAMPLES = 400.7


def bin_frequency(b, spacing):
    return (b - 7.5) * spacing


# Of every 8-chip binary code, this one leaks least into other gates across
# the 16 bins at a spacing of 1/16 cycle a sample (18% of the peak power).
DOPPLER_CODE_8 = (1, 1, 1, 1, -1, 1, 1, -1)
BARKER_7 = (1, 1, 1, -1, -1, 1, -1)


def peak_sidelobe(code):
    n = len(code)
    return max(abs(int(np.dot(code[:n - k], code[k:]))) for k in range(1, n))


def low_sidelobe_code(length, rng, tries=400):
    """Random binary code improved by single-chip flips."""
    best = None
    for _ in range(tries):
        code = rng.choice([-1, 1], size=length)
        score = peak_sidelobe(code)
        improved = True
        while improved:
            improved = False
            for chip in range(length):
                code[chip] = -code[chip]
                trial = peak_sidelobe(code)
                if trial < score:
                    score, improved = trial, True
                else:
                    code[chip] = -code[chip]
        if best is None or score < best[0]:
            best = (score, code.copy())
    return best[1]


def coefficient_words(code, code_len, spacing, amplitude=31):
    """Coefficient memory contents: two lists of 64 words as (low, high)
    32-bit halves. Chips past the code and up to code_len are zero."""
    memories = [[[0, 0] for _ in range(64)] for _ in range(2)]
    for p in range(2):
        for chip in range(code_len):
            # Slot 0 of memory 1 is filled as if for an eighth lane even when
            # there are seven, so that reading it by mistake shows.
            for lane in range(8):
                b = 8 * p + lane
                if chip < len(code):
                    w = amplitude * code[chip] * np.exp(-2j * np.pi * bin_frequency(b, spacing) * chip)
                    wi = int(np.clip(np.round(w.real), -32, 31))
                    wq = int(np.clip(np.round(w.imag), -32, 31))
                else:
                    wi = wq = 0
                memory, slot = (0, lane) if lane < 4 else (1, 7 - lane)
                field = (wi & 0x3F) | (wq & 0x3F) << 8
                word = memories[memory][32 * p + chip]
                word[slot // 2] |= field << (16 * (slot % 2))
    return memories


def phasor_values(spacing, scale=511):
    values = []
    for b in range(BINS):
        p = scale * np.exp(-2j * np.pi * bin_frequency(b, spacing) * INTERPULSE_SAMPLES)
        values.append((int(np.clip(np.round(p.real), -512, 511)),
                       int(np.clip(np.round(p.imag), -512, 511))))
    return values


class Target:
    """A point echo. gate and doppler_bin may be fractional; the range moves by
    gate_rate gates a pulse. Present in pulses first to last inclusive."""

    def __init__(self, gate, doppler_bin, amplitude, spacing, gate_rate=0.0, first=0,
                 last=10 ** 6, phase=0.0):
        self.gate = gate
        # The offset from the nearest lower bin is rounded so that it turns
        # the phase by whole cycles between pulses; otherwise the two pulses
        # of a pair can cancel in the bins next to the echo.
        base = bin_frequency(np.floor(doppler_bin), spacing)
        offset = (doppler_bin - np.floor(doppler_bin)) * spacing
        self.frequency = base + round(offset * INTERPULSE_SAMPLES) / INTERPULSE_SAMPLES
        self.amplitude = amplitude
        self.gate_rate = gate_rate
        self.first = first
        self.last = last
        self.phase = phase


def pulse_samples(code, targets, pulse_index, noise_sigma, rng):
    """288 samples (I, Q) of one pulse, 12-bit two's complement."""
    n = np.arange(PULSE_SAMPLES)
    signal = np.zeros(PULSE_SAMPLES, dtype=complex)
    for target in targets:
        if not target.first <= pulse_index <= target.last:
            continue
        delay = target.gate + target.gate_rate * pulse_index
        whole = int(np.floor(delay))
        fraction = delay - whole
        chips = np.zeros(PULSE_SAMPLES)
        for chip, value in enumerate(code):
            for offset, weight in ((0, 1 - fraction), (1, fraction)):
                index = whole + chip + offset
                if 0 <= index < PULSE_SAMPLES:
                    chips[index] += weight * value
        phase = target.phase + 2 * np.pi * target.frequency * INTERPULSE_SAMPLES * pulse_index
        signal += target.amplitude * chips * np.exp(1j * (phase + 2 * np.pi * target.frequency * n))
    noise = noise_sigma * (rng.standard_normal(PULSE_SAMPLES) + 1j * rng.standard_normal(PULSE_SAMPLES))
    total = signal + noise
    xi = np.clip(np.round(total.real), -2048, 2047).astype(int)
    xq = np.clip(np.round(total.imag), -2048, 2047).astype(int)
    return list(zip(xi.tolist(), xq.tolist()))


def sample_word(sample):
    return (sample[0] & 0xFFF) << 12 | (sample[1] & 0xFFF)
