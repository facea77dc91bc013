# =============================================================================
# test_system.py  Station-level checks of the section 3 constants
# =============================================================================

import numpy as np

from model import iboc_model as model
from model import iboc_stimulus as stimulus


def run_station(offset_hz=0.0, level_shift=0, blocks=8, seed=1, noise_dbc=-70.0,
                report=True, stations=None):
    station = stimulus.Station(seed, level_shift=level_shift, offset_hz=offset_hz,
                               noise_dbc=noise_dbc)
    chip = model.Chip()
    chip.spi_write(model.REG_SLOT_EN, 1)
    if not report:
        chip.spi_write(model.REG_CONTROL, 0)
    results = []
    for index in range(blocks):
        samples, retune, symbols = station.next_block()
        before = len(chip.reports)
        chip.fe_word(1, 1, 0x80 if retune else 0)
        for xi, xq in samples:
            chip.fe_word(1, 0, xi & 0xFFFF)
            chip.fe_word(1, 0, xq & 0xFFFF)
        for slot, value in chip.reports[before:]:
            station.apply_report(value)
        log = chip.block_log[-1]
        results.append({"E": log["E"], "locked": log["locked"], "f": log["state"][1],
                        "A": log["state"][2], "report": log["report"], "retune": retune,
                        "errors": stimulus.bit_errors(log["job"], symbols), "log": log,
                        "samples": samples})
    return results, chip


def first_locked(results):
    for index, result in enumerate(results):
        if result["locked"]:
            return index
    return None


def test_lock_within_two_blocks():
    for level_shift in (-1, 0, 4):
        for offset in (-30.0, -15.0, 0.0, 15.0, 30.0):
            results, chip = run_station(offset, level_shift, blocks=4, report=False)
            index = first_locked(results)
            assert index is not None and index <= 1, (level_shift, offset)
            assert all(r["locked"] for r in results[index:]), (level_shift, offset)


def test_error_free_at_high_snr():
    for level_shift in (-1, 0, 4):
        for offset in (-20.0, 0.0, 20.0):
            for seed in (1, 2):
                results, chip = run_station(offset, level_shift, blocks=7, seed=seed)
                for result in results[3:]:
                    assert sum(result["errors"].values()) == 0, (level_shift, offset, seed,
                                                                 result["errors"])


def test_every_modulation_checked():
    results, chip = run_station(0.0, 0, blocks=3)
    counts = {}
    for modulation in model.MODULATIONS:
        counts[modulation] = counts.get(modulation, 0) + model.SOFT_BITS_PER_MOD[modulation]
    assert counts == {model.MOD_BPSK: 11, model.MOD_QPSK: 50, model.MOD_QAM16: 100,
                      model.MOD_QAM64: 300}
    assert set(results[-1]["errors"]) == set(counts)


def test_weak_station_locks():
    results, chip = run_station(10.0, 4, blocks=5)
    assert results[0]["A"] < 100
    assert all(r["locked"] for r in results[1:])
    assert sum(results[-1]["errors"].values()) == 0


def fft_peak(buffer):
    bins, stages = model.fft256(buffer, stages=True)
    return max(max(abs(v[0]), abs(v[1])) for stage in stages for v in stage)


def test_full_scale_station_no_overflow():
    for level_shift in (-1, -2):
        results, chip = run_station(8.0, level_shift, blocks=3)
        for result in results:
            samples = result["samples"]
            assert max(max(abs(x), abs(y)) for x, y in samples) <= 32768
        state = model.fresh_loop_state()
        for result in results:
            buffer, state, *_ = model.cr_block(state, None, False, result["samples"])
            assert fft_peak(buffer) < 1 << 23
    corner = [(-32768, -32768)] * model.BLOCK_SAMPLES
    buffer, *_ = model.cr_block(model.fresh_loop_state(), None, False, corner)
    assert fft_peak(buffer) < 1 << 23


# A locked slot reports once, the next block is still tuned the old way and
# must not report again, and the retuned block removes the offset.
def test_plus_50_hz_converges_without_oscillation():
    results, chip = run_station(50.0, 0, blocks=12)
    reports = [r["report"] for r in results if r["report"] is not None]
    assert 1 <= len(reports) <= 3
    assert all(value > 0 for value in reports)
    first = next(i for i, r in enumerate(results) if r["report"] is not None)
    assert results[first + 1]["locked"]
    assert results[first + 1]["report"] is None
    assert results[first + 2]["retune"]
    applied = sum(reports)
    true_units = 50.0 / stimulus.REPORT_HZ
    assert abs(applied - true_units) < 2 * model.REPORT_MIN
    assert abs(results[-1]["f"]) < 4 * model.REPORT_MIN
    assert all(r["locked"] for r in results[first:])
    for result in results[first + 3:]:
        assert sum(result["errors"].values()) == 0


def test_minus_30_hz_reports_once_per_step():
    results, chip = run_station(-30.0, 1, blocks=10)
    reports = [r["report"] for r in results if r["report"] is not None]
    assert reports and all(value < 0 for value in reports)
    for index, result in enumerate(results):
        if result["report"] is not None and index + 1 < len(results):
            assert results[index + 1]["report"] is None


def test_noise_weight_follows_noise():
    quiet, chip_quiet = run_station(0.0, 0, blocks=6, noise_dbc=-70.0)
    noisy, chip_noisy = run_station(0.0, 0, blocks=6, noise_dbc=-36.0)
    quiet_nw = np.median([entry[2] for entry in chip_quiet.eq_entries[0]])
    noisy_nw = np.median([entry[2] for entry in chip_noisy.eq_entries[0]])
    assert noisy_nw > quiet_nw
    job = [model.to_signed(b, 8) for b in quiet[-1]["log"]["job"][2:]]
    assert max(abs(b) for b in job) < 127
