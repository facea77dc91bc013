# =============================================================================
# test_units.py  Unit checks of the reference model
# =============================================================================

import math

import numpy as np

from model import iboc_model as model

FULL_SCALE_BOUND = 5930000
WORD_LIMIT = 1 << 23


def to_buffer(samples):
    buffer = [None] * model.FFT_SIZE
    for m, value in enumerate(samples):
        buffer[model.DIGITREV[m]] = (int(value[0]), int(value[1]))
    return buffer


def as_complex(values):
    return np.array([complex(v[0], v[1]) for v in values])


# Tables

def test_sine_table_formula():
    for m in range(1024):
        c = 32767 * math.cos(2 * math.pi * m / 1024)
        s = 32767 * math.sin(2 * math.pi * m / 1024)
        assert abs(model.table_c(m) - c) <= 0.5
        assert abs(model.table_s(m) - s) <= 0.5
    assert model.table_c(0) == 32767
    assert model.table_s(256) == 32767
    assert model.table_c(512) == -32767
    assert model.table_s(768) == -32767
    assert model.table_c(256) == 0
    assert model.table_s(512) == 0


def test_sine_table_symmetry():
    for m in range(1024):
        assert model.table_s(m) == -model.table_s(1024 - m)
        assert model.table_c(m) == model.table_c(1024 - m)
        assert model.table_c(m) == model.table_s(m + 256)


def test_twiddle_table_formula():
    for e in range(256):
        wr, wi = model.twiddle(e)
        assert abs(wr - 32767 * math.cos(2 * math.pi * e / 256)) <= 0.5
        assert abs(wi + 32767 * math.sin(2 * math.pi * e / 256)) <= 0.5
        assert model.twiddle(e) == (model.table_c(4 * e), -model.table_s(4 * e))


def test_rounding_helpers():
    assert model.rnd(3, 1) == 2
    assert model.rnd(-3, 1) == -1
    assert model.rnd(-5, 2) == -1
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32768
    assert model.msb(0) == 0
    assert model.msb(1) == 0
    assert model.msb(8191) == 12
    assert model.round_away(2.5) == 3
    assert model.round_away(-2.5) == -3


def test_digitrev():
    assert model.digitrev4(1) == 64
    assert model.digitrev4(4) == 16
    assert model.digitrev4(27) == 0b11_10_01_00
    for m in range(256):
        assert model.digitrev4(model.digitrev4(m)) == m


# FFT

def fft_tolerance(samples):
    magnitude = np.abs(as_complex(samples)).sum() / 2
    return 4 * magnitude * 2.0 ** -15 + 8


def test_fft_matches_numpy_random():
    rng = np.random.default_rng(11)
    for trial in range(20):
        samples = rng.integers(-32768, 32768, (256, 2))
        bins = as_complex(model.fft256(to_buffer(samples)))
        reference = np.fft.fft(samples[:, 0] + 1j * samples[:, 1]) / 2
        assert np.abs(bins - reference).max() <= fft_tolerance(samples)


def test_fft_matches_numpy_tones():
    n = np.arange(256)
    for k in (0, 1, 5, 64, 100, 128, 200, 255):
        tone = 20000 * np.exp(2j * math.pi * k * n / 256 + 0.3j)
        samples = np.stack([np.round(tone.real), np.round(tone.imag)], axis=1)
        bins = as_complex(model.fft256(to_buffer(samples)))
        reference = np.fft.fft(samples[:, 0] + 1j * samples[:, 1]) / 2
        assert np.abs(bins - reference).max() <= fft_tolerance(samples)
        assert abs(bins[k] - reference[k]) <= fft_tolerance(samples)


def test_fft_small_values_exact_at_zero():
    bins = model.fft256([(0, 0)] * 256)
    assert all(b == (0, 0) for b in bins)


def check_stages(samples):
    bins, stages = model.fft256(to_buffer(samples), stages=True)
    peak = 0
    for stage in stages:
        for value in stage:
            peak = max(peak, abs(value[0]), abs(value[1]))
    assert peak < WORD_LIMIT
    return peak


# Every component reaches 32,768 sqrt(2) times 128 only when the input signs
# follow the twiddle signs of one bin, which is the specification's bound.
def test_fft_full_scale_worst_case():
    n = np.arange(256)
    worst = 0
    for k in range(256):
        angle = 2 * math.pi * k * n / 256
        for real_part in (True, False):
            if real_part:
                re_sign = np.where(np.cos(angle) >= 0, 1, -1)
                im_sign = np.where(-np.sin(angle) >= 0, 1, -1)
            else:
                re_sign = np.where(np.sin(angle) >= 0, 1, -1)
                im_sign = np.where(np.cos(angle) >= 0, 1, -1)
            for polarity in (1, -1):
                values = np.stack([re_sign * polarity, im_sign * polarity], axis=1)
                samples = np.where(values > 0, 32767, -32768)
                worst = max(worst, check_stages(samples))
    for corner in ((-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)):
        worst = max(worst, check_stages(np.array([corner] * 256)))
    assert worst <= FULL_SCALE_BOUND
    assert worst > 0.9 * FULL_SCALE_BOUND


def test_fft_stage_zero_halves():
    samples = np.array([(-32768, -32768)] * 256)
    bins, stages = model.fft256(to_buffer(samples), stages=True)
    assert stages[0][0] == (-65536, -65536)
    assert abs(bins[0][0] + 4194304) < 4194304 * 2 ** -12
    assert bins[0][0] == bins[0][1]
    # W(0) is 32767, so the j = 0 products are not exact and leave small bins
    assert all(abs(b[0]) < 4096 and abs(b[1]) < 4096 for b in bins[1:])


def test_fft_working_set_banks_distinct():
    for stage in range(4):
        indices, exponents = model.FFT_PLAN[stage]
        for row in indices:
            banks = {model.fft_ws_location(0, int(i))[0] for i in row}
            assert len(banks) == 4


# Carrier recovery

def test_cr_fresh_carrier_derotates():
    samples = [(12000, 0)] * model.BLOCK_SAMPLES
    buffer, state, error_sum, locked, report, outstanding, unexpected = model.cr_block(
        model.fresh_loop_state(), None, False, samples)
    assert error_sum == 0
    assert locked
    assert report is None
    assert state[0] == 0 and state[1] == 0
    assert state[2] > 1450
    assert buffer[0][1] == 0
    assert 12000 // 2 - 2 <= buffer[0][0] <= 12000


def test_cr_buffer_order():
    samples = [(1000 + n, 0) for n in range(model.BLOCK_SAMPLES)]
    buffer, state, *_ = model.cr_block((0, 0, 128), None, False, samples)
    shift = 10 - model.msb(128)
    assert buffer[model.digitrev4(0)][0] == model.sat(model.rnd(1014 * 32767, 15) << shift, 16)


def test_cr_retune_applies_once():
    samples = [(8000, 0)] * model.BLOCK_SAMPLES
    buffer, state, error_sum, locked, report, outstanding, unexpected = model.cr_block(
        (0, 400, 1000), 100, True, samples)
    assert not unexpected
    assert outstanding is None and report is None
    assert locked
    assert abs(state[1]) < 8
    buffer, state, error_sum, locked, report, outstanding, unexpected = model.cr_block(
        (0, 400, 1000), 100, False, samples)
    assert outstanding == 100
    assert report is None
    assert error_sum > 4 * model.LOCK_LIMIT // 3 or state[1] > 40


def test_cr_retune_without_report_flags():
    samples = [(8000, 0)] * model.BLOCK_SAMPLES
    result = model.cr_block((0, 0, 1000), None, True, samples)
    assert result[6]


def test_cr_tracks_offset():
    n = np.arange(model.BLOCK_SAMPLES * 6)
    step = 2 * math.pi * 20.0 / 46500.0
    signal = 10000 * np.exp(1j * step * n)
    state = model.fresh_loop_state()
    for block in range(6):
        part = signal[block * 270:(block + 1) * 270]
        samples = list(zip(np.round(part.real).astype(int).tolist(),
                           np.round(part.imag).astype(int).tolist()))
        buffer, state, error_sum, locked, *_ = model.cr_block(state, None, False, samples)
    expected = 20.0 / (46500.0 / 2 ** 20)
    # Without noise the integrator stops inside its rounding dead zone
    # (|e| below 2^5), so the proportional path carries the rest.
    dead_zone = model.PROPORTIONAL_GAIN * (1 << (model.INTEGRAL_SHIFT - 1))
    assert abs(state[1] - expected) <= dead_zone
    assert locked


def test_cr_state_word():
    word = model.cr_word(0x1234, -5, 4095, -300)
    assert word & 0xFFFF == 0x1234
    assert model.to_signed((word >> 16) & 0x3FFFF, 18) == -5
    assert (word >> 34) & 0x1FFF == 4095
    assert model.to_signed((word >> 47) & 0xFFFF, 16) == -300


# Combiner

def test_combiner_pair_and_single():
    bins = [(0, 0)] * 256
    d = (4096, -4096)
    x = (d[0] * 2, d[1] * 2)
    bins[2] = x
    bins[254] = (-x[0], x[1])
    bins[57] = (3072 * 2, 1024 * 2)
    bins[3] = (700, 300)
    bins[253] = (700, -300)
    symbols = model.combine(bins)
    assert symbols[1] == d
    assert symbols[2] == (0, 0)
    assert symbols[86] == (3072, 1024)
    assert len(symbols) == model.SYMBOLS


def test_combiner_saturates():
    bins = [(4000000, -4000000)] * 256
    symbols = model.combine(bins)
    assert symbols[60] == (32767, -32768)


def test_carrier_map():
    subcarriers = sorted(abs(k) * (1 if k > 0 else -1) for k, pair, kind, mod in model.CARRIER_MAP if not pair)
    pairs = [k for k, pair, kind, mod in model.CARRIER_MAP if pair]
    covered = set(pairs) | {-k for k in pairs} | set(subcarriers)
    assert covered == set(range(-81, 0)) | set(range(1, 82))
    assert len(covered) == 162


# Equalizer

def test_equalizer_fresh_passes_symbols():
    symbols = [(1024 * (i % 7) - 3000, 100 - i) for i in range(model.SYMBOLS)]
    garbage = [(5, 7, 200)] * model.SYMBOLS
    z, weights, updated, count, next_count = model.equalize(garbage, symbols, True, 77)
    assert z == symbols
    assert weights == [model.NW_FRESH] * model.SYMBOLS
    assert count == 0 and next_count == 1


def test_equalizer_decisions():
    assert model.slice_component(0, model.MOD_QAM64) == 1024
    assert model.slice_component(-1, model.MOD_QAM64) == -1024
    assert model.slice_component(2048, model.MOD_QAM64) == 3072
    assert model.slice_component(30000, model.MOD_QAM64) == 7168
    assert model.slice_component(-30000, model.MOD_QAM64) == -7168
    assert model.slice_component(4095, model.MOD_QAM16) == 2048
    assert model.slice_component(4096, model.MOD_QAM16) == 6144
    assert model.slice_component(-20, model.MOD_QPSK) == -4096
    assert model.decide((100, 5000), model.MOD_BPSK) == (4096, 0)


def test_equalizer_update():
    entries = [(1024, 0, 32)] * model.SYMBOLS
    symbols = [(4000, 0)] * model.SYMBOLS
    z, weights, updated, count, next_count = model.equalize(entries, symbols, False, 255)
    assert z[1] == (4000, 0)
    er = 4096 - 4000
    assert updated[1][0] == 1024 + model.rnd(er * 4000, model.EQ_STEP_SHIFT)
    m = (abs(er) + 4096) >> 5
    assert updated[1][2] == 32 + ((min(255, m) - 32 + 4) >> 3)
    assert next_count == 0


def test_equalizer_unlocked_keeps_entries():
    entries = [(900, -40, 17)] * model.SYMBOLS
    symbols = [(32767, -32768)] * model.SYMBOLS
    locked = model.equalize(entries, symbols, False, 9)
    unlocked = model.equalize(entries, symbols, False, 9, locked=False)
    assert unlocked[0] == locked[0] and unlocked[1] == locked[1]
    assert locked[2] != entries
    assert unlocked[2] == entries
    assert unlocked[3:] == (9, 10)
    fresh = model.equalize(entries, symbols, True, 9, locked=False)
    assert fresh[2] == model.fresh_entries()
    assert fresh[3:] == (0, 1)


def test_equalizer_words():
    entries = [(-1, 1023, 255)] * model.SYMBOLS
    words = model.eq_words(entries, 300)
    assert words[0] & 0xFFFFFFFF == 0xFF3FFFFF
    assert words[55] >> 32 == 0
    assert words[56] == 300 & 255
    assert model.eq_location(119, 56) == (4, 81 * 23 + 56)


# Demapper

def test_demapper_counts_and_signs():
    symbols = [(7168, -1024)] * model.SYMBOLS
    bits = model.demap(symbols, [4] * model.SYMBOLS)
    assert len(bits) == model.SOFT_BITS
    q = model.msb(4)
    shift = model.SOFT_SHIFT + q
    qam64 = bits[-6:]
    assert qam64 == [model.sat(7168 >> shift, 8), (4096 - 7168) >> shift, (2048 - 3072) >> shift,
                     -1024 >> shift, (4096 - 1024) >> shift, (2048 - 3072) >> shift]


def test_demapper_noise_weight_cap():
    assert model.demap_symbol((8192, 0), 255, model.MOD_QPSK) == [8192 >> 9, 0]
    assert model.demap_symbol((8192, 0), 0, model.MOD_QPSK) == [127, 0]
    assert model.demap_symbol((-8192, 77), 1, model.MOD_BPSK) == [-128]
