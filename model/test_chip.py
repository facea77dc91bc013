# =============================================================================
# test_chip.py  Block acceptance, fresh marks, reports and resets
# =============================================================================

import math

from model import iboc_model as model
from model import iboc_stimulus as stimulus


def send(chip, slot, samples, retune=False, words=None, reserved=0):
    chip.fe_word(1, 1, slot | (0x80 if retune else 0) | (reserved << 8))
    data = []
    for xi, xq in samples:
        data.extend((xi & 0xFFFF, xq & 0xFFFF))
    if words is not None:
        data = (data + [0] * words)[:words]
    for word in data:
        chip.fe_word(1, 0, word)


def station_samples(seed=1, blocks=1, **options):
    station = stimulus.Station(seed, **options)
    return [station.next_block()[0] for _ in range(blocks)]


def test_rejected_headers():
    chip = model.Chip()
    chip.spi_write(model.REG_SLOT_EN + 7, 0xFFFF)
    samples = station_samples()[0]
    for slot in (120, 127):
        send(chip, slot, samples)
    assert chip.jobs == []
    assert chip.status == model.STATUS_SLOT_RANGE
    assert chip.spi_read(model.REG_SLOT_EN + 7) == 0x00FF
    send(chip, 3, samples)
    assert chip.status == model.STATUS_SLOT_RANGE | model.STATUS_SLOT_DISABLED
    assert chip.jobs == []


def test_short_block_writes_nothing():
    chip = model.Chip()
    chip.spi_write(model.REG_SLOT_EN, 0x0001)
    first, second = station_samples(blocks=2, offset_hz=10.0)
    send(chip, 0, first, words=539)
    send(chip, 0, second)
    assert chip.status == model.STATUS_SHORT_BLOCK
    assert len(chip.jobs) == 1
    assert chip.jobs[0][1] == 0
    reference = model.Chip()
    reference.spi_write(model.REG_SLOT_EN, 0x0001)
    send(reference, 0, second)
    assert reference.jobs[0] == chip.jobs[0]


def test_long_block_commits_at_540():
    chip = model.Chip()
    chip.spi_write(model.REG_SLOT_EN, 0x0001)
    samples = station_samples()[0]
    send(chip, 0, samples, words=model.BLOCK_WORDS)
    assert len(chip.jobs) == 1
    for word in range(5):
        chip.fe_word(1, 0, 0x1234)
    assert chip.status == model.STATUS_LONG_BLOCK
    assert len(chip.jobs) == 1


def test_idle_and_stray_words_ignored():
    chip = model.Chip()
    chip.spi_write(model.REG_SLOT_EN, 0x0001)
    for word in range(10):
        chip.fe_word(1, 0, word)
        chip.fe_word(0, 1, 0)
    assert chip.status == 0
    samples = station_samples()[0]
    chip.fe_word(1, 1, 0)
    for xi, xq in samples:
        chip.fe_word(0, 1, 0x55)
        chip.fe_word(1, 0, xi & 0xFFFF)
        chip.fe_word(1, 0, xq & 0xFFFF)
    assert len(chip.jobs) == 1


def test_fresh_back_to_back_and_counts():
    chip = model.Chip()
    chip.spi_write(model.REG_SLOT_EN, 0x0001)
    blocks = station_samples(blocks=3, offset_hz=5.0)
    for samples in blocks:
        send(chip, 0, samples)
    assert [job[1] for job in chip.jobs] == [0, 1, 2]
    assert [log["fresh"] for log in chip.block_log] == [True, False, False]


def test_disable_enable_makes_fresh():
    chip = model.Chip()
    chip.spi_write(model.REG_SLOT_EN, 0x0001)
    blocks = station_samples(blocks=2)
    send(chip, 0, blocks[0])
    chip.spi_write(model.REG_SLOT_EN, 0x0000)
    chip.spi_write(model.REG_SLOT_EN, 0x0001)
    send(chip, 0, blocks[1])
    assert chip.jobs[1][1] == 0
    assert chip.block_log[1]["fresh"]


def test_enable_during_open_block_keeps_fresh():
    chip = model.Chip()
    chip.spi_write(model.REG_SLOT_EN, 0x0001)
    blocks = station_samples(blocks=3)
    send(chip, 0, blocks[0])
    chip.fe_word(1, 1, 0)
    chip.spi_write(model.REG_SLOT_EN, 0x0000)
    chip.spi_write(model.REG_SLOT_EN, 0x0001)
    for xi, xq in blocks[1]:
        chip.fe_word(1, 0, xi & 0xFFFF)
        chip.fe_word(1, 0, xq & 0xFFFF)
    send(chip, 0, blocks[2])
    assert [log["fresh"] for log in chip.block_log] == [True, False, True]


def carrier(frequency, block, phase=0.0):
    # frequency in loop units of 2^-20 turn per sample
    samples = []
    for n in range(block * model.BLOCK_SAMPLES, (block + 1) * model.BLOCK_SAMPLES):
        angle = phase + 2 * math.pi * frequency * n / 2 ** 20
        samples.append((round(10000 * math.cos(angle)), round(10000 * math.sin(angle))))
    return samples


def test_report_outstanding_and_retune():
    chip = model.Chip()
    chip.spi_write(model.REG_SLOT_EN, 0x0001)
    chip.loop_state[0] = (0, 800, 1250)
    chip.fresh[0] = False
    send(chip, 0, carrier(800, 0))
    assert chip.block_log[-1]["locked"]
    assert len(chip.reports) == 1
    value = model.to_signed(chip.reports[0][1], 16)
    assert abs(value - 200) <= 8
    assert chip.outstanding[0] == value

    # Next block still tuned the old way: locked, but no second report
    send(chip, 0, carrier(800, 1))
    assert chip.block_log[-1]["locked"]
    assert len(chip.reports) == 1

    # Retuned block: the carrier moved by 4 r, the loop by the same amount
    residual = 800 - 4 * value
    phase = 2 * math.pi * 800 * 2 * model.BLOCK_SAMPLES / 2 ** 20
    send(chip, 0, carrier(residual, 0, phase), retune=True)
    assert chip.status == 0
    assert chip.outstanding[0] is None
    assert chip.block_log[-1]["locked"]
    assert abs(chip.block_log[-1]["state"][1] - residual) < 40
    assert len(chip.reports) == 1
    send(chip, 0, carrier(residual, 1, phase), retune=True)
    assert chip.status == model.STATUS_RETUNE_UNEXPECTED


def test_report_needs_enable_and_minimum():
    chip = model.Chip()
    chip.spi_write(model.REG_SLOT_EN, 0x0003)
    chip.spi_write(model.REG_CONTROL, 0x0000)
    chip.fresh[0] = chip.fresh[1] = False
    chip.loop_state[0] = (0, 800, 1250)
    chip.loop_state[1] = (0, 4 * model.REPORT_MIN - 8, 1250)
    carrier = [(10000, 0)] * model.BLOCK_SAMPLES
    send(chip, 0, carrier)
    assert chip.reports == []
    chip.spi_write(model.REG_CONTROL, 0x0001)
    send(chip, 1, carrier)
    assert chip.reports == []


def test_resets():
    chip = model.Chip()
    chip.spi_write(model.REG_SLOT_EN, 0x0003)
    chip.spi_write(model.REG_IRQ_MASK, 0x0007)
    blocks = station_samples(blocks=3)
    send(chip, 0, blocks[0])
    chip.outstanding[1] = 40
    chip.fe_word(1, 1, 0)
    chip.spi_write(model.REG_CONTROL, model.CONTROL_REPORT_EN | model.CONTROL_FE_RESET)
    for xi, xq in blocks[1]:
        chip.fe_word(1, 0, xi & 0xFFFF)
    assert len(chip.jobs) == 1
    assert chip.outstanding[1] is None
    assert not chip.fresh[0]
    chip.spi_write(model.REG_CONTROL, model.CONTROL_REPORT_EN | model.CONTROL_CORE_RESET)
    assert chip.fresh[0]
    assert chip.spi_read(model.REG_IRQ_MASK) == 0x0007
    assert chip.spi_read(model.REG_CONTROL) == model.CONTROL_REPORT_EN
    send(chip, 0, blocks[2])
    assert chip.jobs[-1][1] == 0
    chip.rst_n()
    assert chip.spi_read(model.REG_IRQ_MASK) == 0
    assert chip.spi_read(model.REG_SLOT_EN) == 0
    assert chip.spi_read(model.REG_ID) == model.ID_VALUE
    assert chip.spi_read(model.REG_JOB_COUNT) == 0


def test_status_write_one_to_clear():
    chip = model.Chip()
    chip.status = 0x7F
    chip.spi_write(model.REG_STATUS, 0x0005)
    assert chip.spi_read(model.REG_STATUS) == 0x7A
    chip.spi_write(model.REG_IRQ_MASK, 0x0002)
    assert chip.irq()
    chip.spi_write(model.REG_STATUS, 0x0002)
    assert not chip.irq()
    assert chip.spi_read(0x05) == 0


def test_run_chip_events():
    samples = station_samples()[0]
    events = [("spi_write", model.REG_SLOT_EN, 1), ("fe", 1, 1, 0)]
    for xi, xq in samples:
        events.append(("fe", 1, 0, xi & 0xFFFF))
        events.append(("fe", 1, 0, xq & 0xFFFF))
    outputs = list(model.run_chip(events))
    assert [item[0] for item in outputs] == ["job"]
    assert len(outputs[0][1]) == model.JOB_BYTES


def test_refused_retune_ends_report():
    chip = model.Chip()
    chip.spi_write(model.REG_SLOT_EN, 0x0003)
    chip.outstanding[1] = 40
    chip.spi_write(model.REG_SLOT_EN, 0x0001)
    chip.fe_word(1, 1, 0x81)
    assert chip.spi_read(model.REG_STATUS) == model.STATUS_SLOT_DISABLED
    assert chip.outstanding[1] is None
    chip.outstanding[0] = 40
    chip.fe_word(1, 1, 0x80 | 120)
    assert chip.outstanding[0] == 40
