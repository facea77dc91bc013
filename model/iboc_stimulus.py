# =============================================================================
# iboc_stimulus.py  Hybrid AM IBOC station signal generator
# =============================================================================

import math

import numpy as np

from . import iboc_model as model

SAMPLE_RATE = 46500.0
REPORT_HZ = SAMPLE_RATE / 2 ** 18

# Carrier at the loop's normalized scale, inside the octave 8192..16383
CARRIER_NORMALIZED = 10000

ALPHABET = {
    model.MOD_QAM64: [-7168, -5120, -3072, -1024, 1024, 3072, 5120, 7168],
    model.MOD_QAM16: [-6144, -2048, 2048, 6144],
    model.MOD_QPSK: [-4096, 4096],
    model.MOD_BPSK: [-4096, 4096],
}

# Tones on bin centres do not leak into the single carriers.
DEFAULT_TONES = ((3, 0.20), (7, 0.15), (13, 0.15))


def hard_bits(symbol, modulation):
    if modulation == model.MOD_BPSK:
        metrics = [symbol[0]]
    else:
        metrics = (model.component_metrics(symbol[0], modulation)
                   + model.component_metrics(symbol[1], modulation))
    return [0 if t > 0 else 1 for t in metrics]


def soft_to_hard(job):
    return [1 if (b & 0x80) else 0 for b in job[2:]]


class Station:

    def __init__(self, seed, level_shift=1, offset_hz=0.0, noise_dbc=-70.0,
                 tones=DEFAULT_TONES, data_gain=1.0, phase=0.0):
        self.rng = np.random.default_rng(seed)
        self.level_shift = level_shift
        self.scale = 2.0 ** -level_shift
        self.offset_hz = offset_hz
        self.noise_dbc = noise_dbc
        self.tones = [(k, index, self.rng.uniform(0, 2 * math.pi)) for k, index in tones]
        self.data_gain = data_gain
        self.phase = phase
        self.time = 0
        self.pending = []

    @property
    def carrier_input(self):
        return CARRIER_NORMALIZED * self.scale

    def random_symbols(self):
        symbols = []
        for k, is_pair, kind, modulation in model.CARRIER_MAP:
            levels = ALPHABET[modulation]
            re = levels[self.rng.integers(len(levels))]
            if modulation == model.MOD_BPSK:
                im = 0
            else:
                im = levels[self.rng.integers(len(levels))]
            symbols.append((re, im))
        return symbols

    def digital_symbol(self, symbols):
        spectrum = np.zeros(model.FFT_SIZE, dtype=complex)
        for (k, is_pair, kind, modulation), (re, im) in zip(model.CARRIER_MAP, symbols):
            d = complex(re, im) * self.data_gain
            if is_pair:
                x = d * 2 ** (model.PAIR_SHIFT - 1)
                spectrum[k % 256] += x
                spectrum[(-k) % 256] += -np.conj(x)
            else:
                spectrum[k % 256] += d * 2 ** model.SINGLE_SHIFT
        # X(k) = (1/2) sum u(m) exp(-j 2 pi k m / 256), so u = 2 ifft(X)
        return 2 * np.fft.ifft(spectrum)

    def apply_report(self, value):
        self.pending.append([2, value])

    def next_block(self, symbols=None):
        if symbols is None:
            symbols = self.random_symbols()

        retune = False
        for item in self.pending:
            item[0] -= 1
        for item in [p for p in self.pending if p[0] == 0]:
            self.offset_hz -= model.to_signed(item[1], 16) * REPORT_HZ
            self.pending.remove(item)
            retune = True

        n = np.arange(model.BLOCK_SAMPLES)
        t = self.time + n
        digital = self.digital_symbol(symbols)
        digital_block = digital[(n - model.GUARD) % model.FFT_SIZE]
        envelope = np.ones(model.BLOCK_SAMPLES)
        for k, index, start in self.tones:
            envelope += index * np.cos(2 * math.pi * k * t / model.FFT_SIZE + start)
        baseband = CARRIER_NORMALIZED * envelope + digital_block
        noise_rms = CARRIER_NORMALIZED * 10 ** (self.noise_dbc / 20)
        noise = noise_rms / math.sqrt(2) * (self.rng.standard_normal(model.BLOCK_SAMPLES)
                                            + 1j * self.rng.standard_normal(model.BLOCK_SAMPLES))
        baseband = baseband + noise
        step = 2 * math.pi * self.offset_hz / SAMPLE_RATE
        rotation = np.exp(1j * (self.phase + step * n))
        self.phase = (self.phase + step * model.BLOCK_SAMPLES) % (2 * math.pi)
        self.time += model.BLOCK_SAMPLES
        signal = baseband * rotation * self.scale
        xi = np.clip(np.round(signal.real), -32768, 32767).astype(int)
        xq = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
        samples = list(zip(xi.tolist(), xq.tolist()))
        return samples, retune, symbols


def expected_bits(symbols):
    bits = []
    for (k, is_pair, kind, modulation), symbol in zip(model.CARRIER_MAP, symbols):
        bits.extend(hard_bits(symbol, modulation))
    return bits


def bit_errors(job, symbols):
    got = soft_to_hard(job)
    want = expected_bits(symbols)
    errors = {}
    position = 0
    for (k, is_pair, kind, modulation), symbol in zip(model.CARRIER_MAP, symbols):
        count = model.SOFT_BITS_PER_MOD[modulation]
        wrong = sum(1 for a, b in zip(got[position:position + count], want[position:position + count])
                    if a != b)
        errors[modulation] = errors.get(modulation, 0) + wrong
        position += count
    return errors
