#!/usr/bin/env python3
# =============================================================================
# gen_cases.py  Writes the top testbench cases into tests/cases
# =============================================================================

import argparse
import copy
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import iboc_model as model                          # noqa: E402
from model import iboc_stimulus as stimulus                    # noqa: E402
from model.iboc_vectors import CaseBuilder, DRAIN_CYCLES       # noqa: E402

GENERATOR = "scripts/gen_cases.py"

# Workload spacing: 4,350 clk_core cycles are 1,208.33 fe_clk cycles.
WORKLOAD_PERIODS = (1208, 1208, 1209)


def enable_words(slots):
    words = [0] * 8
    for slot in slots:
        words[slot // 16] |= 1 << (slot % 16)
    return words


# A soft reset with no block on the bus, and the bus idle until it ends
def soft_reset_between_blocks(case, bits):
    early, late = case.soft_reset(bits)
    case.spi_wait()
    case.idle(max(late - case.time, 0))


def enable_slots(case, slots):
    for index, word in enumerate(enable_words(slots)):
        if word:
            case.spi_write(model.REG_SLOT_EN + index, word)
    case.spi_wait()


def constant_samples(value):
    return [value] * model.BLOCK_SAMPLES


# -----------------------------------------------------------------------------
# workload
# -----------------------------------------------------------------------------

def case_workload():
    case = CaseBuilder("workload", "Sustained workload over 120 slots")
    rng = np.random.default_rng(100)
    for index in range(8):
        case.spi_write(model.REG_SLOT_EN + index, 0xFFFF if index < 7 else 0x00FF)
    case.spi_wait()
    for slot in range(model.SLOTS):
        station = stimulus.Station(1000 + slot, level_shift=int(rng.integers(-1, 5)),
                                   offset_hz=float(rng.uniform(-20, 20)), noise_dbc=-60.0,
                                   phase=float(rng.uniform(0, 6.28)))
        case.station_block(station, slot)
        case.idle(WORKLOAD_PERIODS[slot % 3] - (model.BLOCK_WORDS + 1))
    case.finish()
    return case


# -----------------------------------------------------------------------------
# burst
# -----------------------------------------------------------------------------

def case_burst():
    case = CaseBuilder("burst", "Back-to-back blocks on four slots")
    slots = (2, 37, 64, 119)
    enable_slots(case, slots)
    stations = [stimulus.Station(200 + i, level_shift=i - 1, offset_hz=3.0 * i) for i in range(4)]
    for round_index in range(6):
        for slot, station in zip(slots, stations):
            case.station_block(station, slot)
    case.finish()
    return case


# -----------------------------------------------------------------------------
# levels
# -----------------------------------------------------------------------------

OVERSIZED_SYMBOL = 40000


def case_levels():
    case = CaseBuilder("levels", "Full-scale, weak and corner stations")
    full = stimulus.Station(300, level_shift=-1, offset_hz=12.0)
    weak = stimulus.Station(301, level_shift=4, offset_hz=-12.0)
    over = stimulus.Station(302, level_shift=-2, offset_hz=5.0)
    oversized = stimulus.Station(303, level_shift=1)
    enable_slots(case, (8, 9, 10, 11, 12))
    for index in range(6):
        case.station_block(full, 8)
        case.station_block(weak, 9)
    for index in range(2):
        case.station_block(over, 10)

    # Corner samples derotate to 32,768 sqrt(2) and saturate to 16 bits.
    case.block(11, constant_samples((-32768, -32768)))
    case.block(11, constant_samples((32767, -32768)))
    case.block(11, [((-32768, 32767) if n % 2 else (32767, -32768)) for n in range(model.BLOCK_SAMPLES)])

    # Carriers of +-40,000 after two training blocks take z past 16 bits
    # both ways. The noise weight is still near its fresh value, so the soft
    # bits tell the saturated z from any smaller value.
    for index in range(2):
        case.station_block(oversized, 12)
    rng = np.random.default_rng(303)
    symbols = [(int(rng.choice((-1, 1))) * OVERSIZED_SYMBOL,
                0 if modulation == model.MOD_BPSK else int(rng.choice((-1, 1))) * OVERSIZED_SYMBOL)
               for k, is_pair, kind, modulation in model.CARRIER_MAP]
    samples, retune = oversized.next_block(symbols)[:2]
    case.block(12, samples, retune=retune)
    if not any(z == 32767 for pair in case.chip.block_log[-1]["z"] for z in pair):
        raise RuntimeError("levels: no z saturates positive in the oversized block")
    case.finish()
    return case


# -----------------------------------------------------------------------------
# retune
# -----------------------------------------------------------------------------

def case_retune():
    case = CaseBuilder("retune", "Offset reports, retuned blocks, front-end reset")
    near = stimulus.Station(400, level_shift=0, offset_hz=20.0)
    below = stimulus.Station(402, level_shift=2, offset_hz=-35.0)
    far = stimulus.Station(401, level_shift=1, offset_hz=50.0)
    stations = ((near, 5), (below, 20), (far, 77))
    enable_slots(case, [slot for station, slot in stations])
    for index in range(8):
        for station, slot in stations:
            case.station_block(station, slot)
    case.spi_read_now(model.REG_STATUS, 0x007F)

    # Front-end soft reset once every report has left. After an odd count of
    # reports the report FIFO's pointers stand away from their reset value,
    # so a FIFO end that the reset missed would send a stale report.
    if len(case.reports) % 2 == 0:
        raise RuntimeError("retune: %d reports before the front-end reset" % len(case.reports))
    case.drain()
    soft_reset_between_blocks(case, model.CONTROL_FE_RESET)
    case.spi_read_now(model.REG_STATUS, 0x007F)
    for station, slot in stations:
        case.station_block(station, slot)

    # Front-end soft reset while a report is outstanding. The reset cancels
    # the report, so the slot's next locked block reports again.
    near.offset_hz += 25.0
    count = first_report_block(case, near, 5)
    for index in range(count + 1):
        case.station_block(near, 5)
    soft_reset_between_blocks(case, model.CONTROL_FE_RESET)
    before = len(case.reports)
    case.station_block(near, 5)
    if len(case.reports) == before:
        raise RuntimeError("retune: no new report after the cancelled one")
    case.station_block(near, 5)
    case.station_block(near, 5)
    case.spi_read_now(model.REG_STATUS, 0x007F)
    case.finish()
    return case


# -----------------------------------------------------------------------------
# reject
# -----------------------------------------------------------------------------

def case_reject():
    case = CaseBuilder("reject", "Rejected, short and long blocks")
    first = stimulus.Station(500, level_shift=0, offset_hz=4.0)
    second = stimulus.Station(501, level_shift=2, offset_hz=-6.0)
    junk = stimulus.Station(502, level_shift=0)

    # Reports off, so that the retune flag below finds no outstanding report
    case.spi_write(model.REG_CONTROL, 0x0000)
    enable_slots(case, (3, 9))

    for slot in (120, 127, 125):
        case.block(slot, junk.next_block()[0])
    case.block(4, junk.next_block()[0])

    # Words with no open block after a rejected header
    case.block(121, junk.next_block()[0], words=model.BLOCK_WORDS + 30)

    case.block(3, junk.next_block()[0], words=300)
    case.station_block(first, 3)
    case.station_block(second, 9, reserved=0xA5)
    samples, retune, symbols = second.next_block()
    case.block(9, samples, words=model.BLOCK_WORDS + 20)
    case.block(3, first.next_block()[0], retune=True)
    case.block(9, second.next_block()[0], words=model.BLOCK_WORDS - 1)
    case.idle(7)
    for index in range(3):
        case.station_block(first, 3)
        case.station_block(second, 9)
    case.spi_wait()
    case.spi_read_now(model.REG_STATUS, 0x007F)
    case.spi_write(model.REG_STATUS, 0x007F)
    case.spi_read(model.REG_STATUS, 0x0000, 0x007F)
    case.finish()
    return case


# -----------------------------------------------------------------------------
# fresh
# -----------------------------------------------------------------------------

# The write that disables slot 43 starts at this word of the slot 44 block
# before it, so that with the bench's SPI and fe_clk timing it lands two
# clk_core cycles after the slot 43 header is accepted and three before
# carrier recovery takes it. A change of that timing must place it again,
# because a write outside those five cycles either drops the block or no
# longer tells the stored state from a fresh start.
DISABLE_AFTER_ACCEPT_WORD = 465


def case_fresh():
    case = CaseBuilder("fresh", "Slot enables and fresh blocks")
    stations = {slot: stimulus.Station(600 + slot, level_shift=slot % 3, offset_hz=slot - 12.0)
                for slot in (10, 11, 12, 13)}
    enable_slots(case, (10, 11, 13))

    case.station_block(stations[10], 10)
    case.station_block(stations[11], 11)

    # Slot 12 enabled while slot 10 is on the bus
    events = {100: lambda: case.spi_write(model.REG_SLOT_EN, enable_words((10, 11, 12, 13))[0],
                                          guard_slots=(12,))}
    case.station_block(stations[10], 10, events=events)
    case.station_block(stations[11], 11)
    case.station_block(stations[12], 12)

    # Two blocks of fresh slot 13 back to back
    case.station_block(stations[13], 13)
    case.station_block(stations[13], 13)

    # Slot 10 disabled and enabled again while its job is in the pipeline
    def toggle():
        case.spi_write(model.REG_SLOT_EN, enable_words((11, 12, 13))[0], guard_slots=(10,))
        case.spi_write(model.REG_SLOT_EN, enable_words((10, 11, 12, 13))[0], guard_slots=(10,))

    case.station_block(stations[10], 10, events={model.BLOCK_WORDS: toggle})
    case.station_block(stations[11], 11)
    case.station_block(stations[10], 10)
    case.station_block(stations[10], 10)
    case.station_block(stations[12], 12)

    # Slot 43 disabled after its header is accepted, before carrier recovery
    # takes it
    late = {slot: stimulus.Station(600 + slot, level_shift=slot % 3, offset_hz=slot - 50.0)
            for slot in (43, 44)}
    enable_slots(case, (43, 44))
    case.station_block(late[43], 43)
    case.station_block(late[44], 44)
    case.station_block(late[43], 43)

    def disable_43():
        case.spi_write(model.REG_SLOT_EN + 2, enable_words((44,))[2])

    case.station_block(late[44], 44, events={DISABLE_AFTER_ACCEPT_WORD: disable_43})
    case.station_block(late[43], 43)
    case.spi_wait()

    # enabled again, so fresh
    enable_slots(case, (43, 44))
    case.station_block(late[43], 43)
    case.finish()
    return case


# -----------------------------------------------------------------------------
# weakfresh
# -----------------------------------------------------------------------------

WEAK_FRESH_BLOCKS = 6
WEAK_FRESH_CLEAN = 3


def case_weakfresh():
    case = CaseBuilder("weakfresh", "Weak fresh stations at +50 and -50 Hz")
    stations = {14: stimulus.Station(301, level_shift=4, offset_hz=50.0),
                15: stimulus.Station(309, level_shift=4, offset_hz=-50.0)}
    enable_slots(case, stations)

    # The first two blocks of each slot are unlocked and must leave its
    # equalizer entries as they were, or symbols 0 to 2 stay in error.
    for index in range(WEAK_FRESH_BLOCKS):
        for slot, station in stations.items():
            samples, retune, symbols = station.next_block()
            before = len(case.chip.reports)
            case.block(slot, samples, retune=retune)
            for report_slot, value in case.chip.reports[before:]:
                station.apply_report(value)
            errors = stimulus.bit_errors(case.chip.block_log[-1]["job"], symbols)
            if index >= WEAK_FRESH_CLEAN and sum(errors.values()):
                raise RuntimeError("weakfresh: slot %d block %d errors %s" % (slot, index, errors))
    case.finish()
    return case


# -----------------------------------------------------------------------------
# resets
# -----------------------------------------------------------------------------

def header_train(case, slot, cycles):
    # Short blocks every six cycles, so that one header meets the first
    # cycles after the reset wherever the bench lands it.
    for start in range(0, cycles, 6):
        case.block(slot, [(0x111, 0x222)] * 3, words=5)


def case_resets():
    case = CaseBuilder("resets", "Resets in mid-block and mid-transfer")
    slots = list(range(20, 32))
    stations = {slot: stimulus.Station(700 + slot, level_shift=slot % 4, offset_hz=0.0)
                for slot in slots}

    def setup():
        case.spi_write(model.REG_CONTROL, 0x0000)
        for index, word in enumerate(enable_words(slots)):
            if word:
                case.spi_write(model.REG_SLOT_EN + index, word)

    setup()
    case.spi_wait()
    case.station_block(stations[20], 20)
    case.station_block(stations[21], 21)
    case.drain()

    # rst_n at the minimum length in mid-block, then the first SPI frame
    def reset_mid():
        case.rst_n(200)

    def first_frame():
        case.spi_write(model.REG_IRQ_MASK, 0x0041)
        case.spi_read(model.REG_IRQ_MASK, 0x0041)
        case.spi_read(model.REG_ID, model.ID_VALUE)
        setup()

    case.station_block(stations[22], 22, events={270: reset_mid, 276: first_frame})
    case.spi_wait()
    case.spi_read_now(model.REG_SLOT_EN + 1)
    case.station_block(stations[20], 20)
    case.station_block(stations[23], 23)
    case.drain()

    # rst_n on the last word of a block
    case.station_block(stations[24], 24, events={model.BLOCK_WORDS - 2: reset_mid}, optional=True)
    case.idle(4)
    first_frame()
    case.spi_wait()
    case.station_block(stations[21], 21)
    case.drain()

    # Core soft reset in mid-block, with register access right after it
    def core_mid():
        case.soft_reset(model.CONTROL_CORE_RESET)
        case.spi_write(model.REG_IRQ_MASK, 0x0012)
        case.spi_read(model.REG_IRQ_MASK, 0x0012)
        case.spi_read(model.REG_CONTROL, 0x0000, 0x0301)

    case.station_block(stations[25], 25, events={60: core_mid})
    case.spi_wait()
    case.station_block(stations[25], 25)
    case.station_block(stations[26], 26)
    case.drain()

    # Core soft reset over a header train, then a block right after it
    early, late = case.soft_reset(model.CONTROL_CORE_RESET)
    case.idle(max(early - case.time - 12, 0))
    header_train(case, 27, late - case.time + 12)
    case.station_block(stations[27], 27)
    case.station_block(stations[20], 20)
    case.drain()

    # Front-end soft reset in mid-block; slot 28's job in the pipeline survives
    def fe_mid():
        case.soft_reset(model.CONTROL_FE_RESET)

    case.spi_write(model.REG_STATUS, 0x007F)

    case.station_block(stations[28], 28)
    case.station_block(stations[29], 29, events={20: fe_mid})
    case.spi_wait()
    case.station_block(stations[28], 28)

    # The cut block ends with the reset, so the next header finds no short
    # block open.
    case.spi_read_now(model.REG_STATUS, 0x007F)

    # Front-end soft reset on the last words of a block (slot 30 not used again)
    case.idle(40)
    early, late = case.soft_reset(model.CONTROL_FE_RESET)
    case.idle(max(early - case.time - model.BLOCK_WORDS + 10, 0))
    case.station_block(stations[30], 30, optional=True)
    case.idle(max(late - case.time, 0))
    header_train(case, 31, 12)
    case.station_block(stations[31], 31)
    case.station_block(stations[29], 29)
    case.drain()

    # Both soft resets together in mid-block
    def both_mid():
        case.soft_reset(model.CONTROL_CORE_RESET | model.CONTROL_FE_RESET)

    case.station_block(stations[22], 22, events={200: both_mid})
    case.spi_wait()
    case.station_block(stations[22], 22)
    case.station_block(stations[21], 21)
    case.finish()
    return case


# -----------------------------------------------------------------------------
# spi
# -----------------------------------------------------------------------------

def case_spi():
    case = CaseBuilder("spi", "Register access and status events")
    station = stimulus.Station(800, level_shift=1)
    junk = stimulus.Station(801, level_shift=1)

    # Reset values
    for address in (model.REG_ID, model.REG_CONTROL, model.REG_STATUS, model.REG_IRQ_MASK,
                    model.REG_JOB_COUNT):
        case.spi_read_now(address)
    for index in range(8):
        case.spi_read_now(model.REG_SLOT_EN + index)
    for address in (0x05, 0x0F, 0x18, 0x20, 0x7F):
        case.spi_read(address, 0x0000)

    # Writes, read-only and unlisted addresses
    case.spi_write(model.REG_IRQ_MASK, 0x007F)
    case.spi_read(model.REG_IRQ_MASK, 0x007F)
    case.spi_write(0x05, 0x1234)
    case.spi_write(0x7F, 0xFFFF)
    case.spi_read(0x05, 0x0000)
    case.spi_read(0x7F, 0x0000)
    case.spi_write(model.REG_ID, 0xFFFF)
    case.spi_read(model.REG_ID, model.ID_VALUE)
    case.spi_write(model.REG_JOB_COUNT, 0x5555)
    case.spi_read(model.REG_JOB_COUNT, 0x0000)
    case.spi_write(model.REG_SLOT_EN + 7, 0xFFFF)
    case.spi_read(model.REG_SLOT_EN + 7, 0x00FF)
    case.spi_write(model.REG_SLOT_EN + 3, 0xA5A5)
    case.spi_read(model.REG_SLOT_EN + 3, 0xA5A5)
    case.spi_write(model.REG_CONTROL, 0x0000)
    case.spi_read(model.REG_CONTROL, 0x0000, 0x0301)
    case.spi_write(model.REG_CONTROL, 0x0001)
    case.spi_read(model.REG_CONTROL, 0x0001, 0x0301)
    case.spi_write(model.REG_SLOT_EN + 7, 0x0000)
    case.spi_write(model.REG_SLOT_EN + 3, 0x0000)
    case.spi_write(model.REG_SLOT_EN, 0x0002)
    case.spi_wait()

    # Status events and write-one-to-clear
    case.block(125, junk.next_block()[0])
    case.block(6, junk.next_block()[0])
    case.idle(20)
    case.spi_read(model.REG_STATUS, 0x0003, 0x007F)
    case.spi_write(model.REG_STATUS, 0x0001)
    case.spi_read(model.REG_STATUS, 0x0002, 0x007F)
    case.spi_write(model.REG_STATUS, 0x0002)
    case.spi_read(model.REG_STATUS, 0x0000, 0x007F)
    case.spi_wait()
    case.block(1, junk.next_block()[0], retune=True)
    case.station_block(station, 1)
    case.idle(20)
    case.spi_read(model.REG_STATUS, 0x0020, 0x007F)
    case.spi_write(model.REG_STATUS, 0x0020)
    case.spi_read(model.REG_STATUS, 0x0000, 0x007F)

    # Job count after the jobs have left
    case.job_wait()
    case.spi_read(model.REG_JOB_COUNT, case.chip.job_count)

    # First frame after rst_n, then registers at their reset values
    case.spi_wait()
    case.rst_n(200)
    case.idle(6)
    case.spi_write(model.REG_IRQ_MASK, 0x0003)
    case.spi_read(model.REG_IRQ_MASK, 0x0003)
    case.spi_read(model.REG_CONTROL, 0x0001, 0x0301)
    case.spi_read(model.REG_JOB_COUNT, 0x0000)
    case.spi_read(model.REG_STATUS, 0x0000, 0x007F)
    case.spi_read(model.REG_SLOT_EN, 0x0000)

    # Soft reset bits clear themselves, registers keep their values
    case.spi_write(model.REG_CONTROL, 0x0101)
    case.spi_read(model.REG_CONTROL, 0x0001, 0x0301)
    case.spi_write(model.REG_CONTROL, 0x0201)
    case.spi_read(model.REG_CONTROL, 0x0001, 0x0301)
    case.spi_read(model.REG_IRQ_MASK, 0x0003)
    case.spi_wait()
    case.spi_write(model.REG_SLOT_EN, 0x0002)
    case.spi_wait()
    case.station_block(station, 1)
    case.finish()
    return case


# -----------------------------------------------------------------------------
# cutoff
# -----------------------------------------------------------------------------

# The first report leaves about 10 fe_clk cycles after its block's last word,
# and with FFT_MULTS = 2 a job's bytes from about 550 to 800 cycles after it.
REPORT_CUT_CYCLES = 12
JOB_CUT_CYCLES = 675


def first_report_block(case, station, slot, limit=8):
    shadow_case = copy.deepcopy(case)
    shadow_station = copy.deepcopy(station)
    for index in range(limit):
        before = len(shadow_case.chip.reports)
        shadow_case.station_block(shadow_station, slot)
        if len(shadow_case.chip.reports) > before:
            return index
    raise RuntimeError("slot %d gives no report in %d blocks" % (slot, limit))


# rst_n lands 4 ns after an fe_clk edge, as inside a block
def reset_after(case, cycles):
    case.idle(cycles - 1)
    case.idle(1)
    case.rst_n(200)
    case.idle(6)


def case_cutoff():
    case = CaseBuilder("cutoff", "Report and job cut off by rst_n")
    reported = stimulus.Station(900, level_shift=1, offset_hz=50.0)
    streamed = stimulus.Station(901, level_shift=1, offset_hz=2.0)
    enable_slots(case, (40,))

    # rst_n during the first report of slot 40
    count = first_report_block(case, reported, 40)
    for index in range(count):
        case.station_block(reported, 40)
    case.drain()
    before = len(case.reports)
    case.station_block(reported, 40, optional=True)
    if len(case.reports) != before + 1:
        raise RuntimeError("cutoff: the report block gives no report")
    case.reports[-1] = (1,) + case.reports[-1][1:]
    reset_after(case, REPORT_CUT_CYCLES)

    # rst_n while slot 41's job is on sb_data
    case.spi_write(model.REG_CONTROL, 0x0000)
    enable_slots(case, (41,))
    case.station_block(streamed, 41, optional=True)
    reset_after(case, JOB_CUT_CYCLES)

    # A full job after both, of another slot, so that its header cannot
    # be taken for the cut job's.
    enable_slots(case, (42,))
    case.station_block(streamed, 42)
    case.finish()
    return case


CASES = {
    "workload": case_workload,
    "burst": case_burst,
    "levels": case_levels,
    "retune": case_retune,
    "reject": case_reject,
    "fresh": case_fresh,
    "weakfresh": case_weakfresh,
    "resets": case_resets,
    "spi": case_spi,
    "cutoff": case_cutoff,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    for name in names:
        case = CASES[name]()
        case.write(arguments.out, GENERATOR)
        summary = case.summary()
        print("%-9s blocks %3d  jobs %3d  optional %d  reports %2d  fe cycles %7d (%.2f ms)"
              % (name, summary["blocks"], summary["jobs"], summary["optional_jobs"],
                 summary["reports"], summary["fe_cycles"], summary["fe_cycles"] * 40e-6))


if __name__ == "__main__":
    main()
