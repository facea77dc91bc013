# =============================================================================
# iboc_vectors.py  Top testbench case builder and hex writer
# =============================================================================

import copy
import os

from . import iboc_model as model

KIND_WORD = 0
KIND_SPI_WRITE = 1
KIND_RST_N = 2
KIND_SPI_WAIT = 3
KIND_SPI_READ = 4
KIND_JOB_WAIT = 5
KIND_IDLE = 6
KIND_READ_MASK = 7
KIND_END = 15

MARK_JOB = 1 << 18
MARK_MAYBE = 1 << 19

# SPI frame timing in fe_clk cycles (10 MHz, 32 bits, 200 ns between frames).
# A write lands within this window after its frame starts.
SPI_FRAME_CYCLES = 85
SPI_GAP_CYCLES = 10
SPI_LAND_EARLY = 76
SPI_LAND_LATE = 112

# Soft reset pulse plus synchronizers, in fe_clk cycles
SOFT_RESET_SPAN = 10

# Worst job latency plus margin, in fe_clk cycles (4,000 clk_core cycles)
DRAIN_CYCLES = 1200


class CaseError(Exception):
    pass


class CaseBuilder:

    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.chip = model.Chip()
        self.stim = []
        self.jobs = []
        self.reports = []
        self.time = 0
        self.spi_free = 0
        self.pending_spi = []
        self.guard = []
        self.reports_seen = 0
        self.jobs_seen = 0
        self.block_count = 0

    # Timeline
    def _word(self, valid, sob, data, mark=0):
        self._apply_spi(self.time)
        self._check_guard(sob, data)
        self.stim.append((KIND_WORD << 36) | mark | (valid << 17) | (sob << 16) | (data & 0xFFFF))
        self.time += 1
        before = len(self.chip.jobs)
        self.chip.fe_word(valid, sob, data)
        self._collect()
        return len(self.chip.jobs) > before

    def _collect(self):
        for slot, value in self.chip.reports[self.reports_seen:]:
            self.reports.append((0, slot, value))
        self.reports_seen = len(self.chip.reports)
        for job in self.chip.jobs[self.jobs_seen:]:
            self.jobs.append((False, job))
        self.jobs_seen = len(self.chip.jobs)

    def idle(self, cycles):
        while cycles > 0:
            step = min(cycles, 65535)
            self._apply_spi(self.time + step - 1)
            self.stim.append((KIND_IDLE << 36) | step)
            self.time += step
            cycles -= step

    def drain(self):
        self.idle(DRAIN_CYCLES)

    # SPI
    def _apply_spi(self, now):
        while self.pending_spi and self.pending_spi[0][0] <= now:
            land, address, data = self.pending_spi.pop(0)
            self._spi_effect(address, data)

    def _spi_effect(self, address, data):
        self.chip.spi_write(address, data)
        self._collect()

    def spi_write(self, address, data, guard_slots=()):
        start = max(self.time, self.spi_free)
        self.spi_free = start + SPI_FRAME_CYCLES + SPI_GAP_CYCLES
        self.stim.append((KIND_SPI_WRITE << 36) | (address << 16) | (data & 0xFFFF))
        self.pending_spi.append((start + SPI_LAND_LATE, address, data))
        for slot in guard_slots:
            self.guard.append((self.time, start + SPI_LAND_LATE + 4, slot))
        return start + SPI_LAND_EARLY, start + SPI_LAND_LATE

    def spi_read(self, address, expect, mask=0xFFFF):
        start = max(self.time, self.spi_free)
        self.spi_free = start + SPI_FRAME_CYCLES + SPI_GAP_CYCLES
        if mask != 0xFFFF:
            self.stim.append((KIND_READ_MASK << 36) | (mask & 0xFFFF))
        self.stim.append((KIND_SPI_READ << 36) | (address << 16) | (expect & mask & 0xFFFF))

    # Queued writes land before the read samples, so they count here.
    def spi_read_now(self, address, mask=0xFFFF):
        shadow = copy.deepcopy(self.chip)
        for land, pending_address, data in self.pending_spi:
            shadow.spi_write(pending_address, data)
        self.spi_read(address, shadow.spi_read(address), mask)

    def spi_wait(self):
        self.stim.append(KIND_SPI_WAIT << 36)
        self.time = max(self.time, self.spi_free)
        self._apply_spi(self.time + 10 ** 9)
        self.idle(4)

    def job_wait(self):
        if any(optional for optional, job in self.jobs):
            raise CaseError("job wait after an optional job could take 2 ms")
        self.stim.append(KIND_JOB_WAIT << 36)
        self.time += DRAIN_CYCLES

    def _check_guard(self, sob, data):
        if not sob:
            return
        slot = data & 0x7F
        for start, end, guarded in self.guard:
            if guarded == slot and start <= self.time < end:
                raise CaseError("header of slot %d inside a register write window" % slot)

    # Resets
    def rst_n(self, nanoseconds=200):
        self.stim.append((KIND_RST_N << 36) | nanoseconds)
        self.pending_spi = []
        self.spi_free = self.time
        self.chip.rst_n()
        self._collect()

    def soft_reset(self, bits):
        control = self.chip.control | bits
        early, late = self.spi_write(model.REG_CONTROL, control)
        return early, late + SOFT_RESET_SPAN

    # Blocks
    def header_word(self, slot, retune=False, reserved=0):
        return (slot & 0x7F) | (0x80 if retune else 0) | ((reserved & 0xFF) << 8)

    def block(self, slot, samples, retune=False, reserved=0, words=None, mark=None,
              events=None, optional=False):
        data = []
        for xi, xq in samples:
            data.append(xi & 0xFFFF)
            data.append(xq & 0xFFFF)
        if words is not None:
            data = data[:words] if words <= len(data) else data + [0x0155] * (words - len(data))
        events = events or {}
        header = self.header_word(slot, retune, reserved)
        self.block_count += 1

        if optional:
            shadow = copy.deepcopy(self.chip)
            shadow.fe_word(1, 1, header)
            for word in data:
                shadow.fe_word(1, 0, word)
            extra = shadow.jobs[len(self.chip.jobs):]

        self._word(1, 1, header)
        committed = False
        for index, word in enumerate(data):
            if index in events:
                events[index]()
            last = index == model.BLOCK_WORDS - 1
            word_mark = 0
            if last:
                if optional:
                    word_mark = MARK_MAYBE
                elif mark is None:
                    word_mark = MARK_JOB if self._will_commit() else 0
                else:
                    word_mark = mark
            produced = self._word(1, 0, word, word_mark)
            if produced:
                committed = True
                if optional:
                    self.jobs[-1] = (True, self.jobs[-1][1])
                elif not (word_mark & MARK_JOB):
                    raise CaseError("unmarked block produced a job")
            elif last and (word_mark & MARK_JOB):
                raise CaseError("marked block produced no job")
        if optional and not committed:
            for job in extra:
                self.jobs.append((True, job))
        if len(data) in events:
            events[len(data)]()
        return committed

    def _will_commit(self):
        block = self.chip.open_block
        return block is not None and len(block["words"]) == model.BLOCK_WORDS - 1

    def station_block(self, station, slot, reserved=0, **options):
        samples, retune, symbols = station.next_block()
        before = len(self.chip.reports)
        committed = self.block(slot, samples, retune=retune, reserved=reserved, **options)
        for report_slot, value in self.chip.reports[before:]:
            if report_slot == slot:
                station.apply_report(value)
        return committed

    def finish(self):
        self.stim.append(KIND_END << 36)

    # Output
    def write(self, root, generator):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)

        def banner(file_name):
            rule = "// " + "=" * 77
            return [rule, "// %s  %s, generated by %s" % (file_name, self.description, generator), rule]

        with open(os.path.join(folder, "stim.hex"), "w") as handle:
            lines = banner("stim.hex") + ["%010x" % word for word in self.stim]
            handle.write("\n".join(lines) + "\n")
        with open(os.path.join(folder, "jobs.hex"), "w") as handle:
            lines = banner("jobs.hex")
            for optional, job in self.jobs:
                lines.append("200" if optional else "100")
                lines.extend("%03x" % byte for byte in job)
            lines.append("f00")
            handle.write("\n".join(lines) + "\n")
        with open(os.path.join(folder, "reports.hex"), "w") as handle:
            lines = banner("reports.hex")
            for optional, slot, value in self.reports:
                lines.append("%07x" % ((optional << 24) | (slot << 16) | (value & 0xFFFF)))
            lines.append("f000000")
            handle.write("\n".join(lines) + "\n")

    def summary(self):
        mandatory = sum(1 for optional, job in self.jobs if not optional)
        optional = len(self.jobs) - mandatory
        return {"name": self.name, "blocks": self.block_count, "jobs": mandatory,
                "optional_jobs": optional, "reports": len(self.reports),
                "fe_cycles": self.time, "stim_lines": len(self.stim)}


# -----------------------------------------------------------------------------
# Reading cases back
# -----------------------------------------------------------------------------

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_jobs(path):
    jobs = []
    for value in read_hex(path):
        if value == 0xF00:
            break
        if value in (0x100, 0x200):
            jobs.append((value == 0x200, []))
        else:
            jobs[-1][1].append(value & 0xFF)
    return jobs


def read_reports(path):
    reports = []
    for value in read_hex(path):
        if value >> 24 == 15:
            break
        reports.append((value >> 24, (value >> 16) & 0xFF, value & 0xFFFF))
    return reports


# Replays a stimulus file through the model with the builder's timing
# estimates and returns jobs, reports and the count of marked words.
def replay(path):
    chip = model.Chip()
    time = 0
    spi_free = 0
    pending = []
    marks = {MARK_JOB: 0, MARK_MAYBE: 0}

    def land(until):
        while pending and pending[0][0] <= until:
            _, address, data = pending.pop(0)
            chip.spi_write(address, data)

    for word in read_hex(path):
        kind = word >> 36
        if kind == KIND_WORD:
            land(time)
            for bit in marks:
                if word & bit:
                    marks[bit] += 1
            chip.fe_word((word >> 17) & 1, (word >> 16) & 1, word & 0xFFFF)
            time += 1
        elif kind == KIND_IDLE:
            land(time + (word & 0xFFFF) - 1)
            time += word & 0xFFFF
        elif kind in (KIND_SPI_WRITE, KIND_SPI_READ):
            start = max(time, spi_free)
            spi_free = start + SPI_FRAME_CYCLES + SPI_GAP_CYCLES
            if kind == KIND_SPI_WRITE:
                pending.append((start + SPI_LAND_LATE, (word >> 16) & 0x7F, word & 0xFFFF))
        elif kind == KIND_SPI_WAIT:
            time = max(time, spi_free)
            land(time + 10 ** 9)
        elif kind == KIND_RST_N:
            pending = []
            spi_free = time
            chip.rst_n()
        elif kind == KIND_READ_MASK:
            pass
        elif kind == KIND_JOB_WAIT:
            time += DRAIN_CYCLES
        elif kind == KIND_END:
            break
    return chip.jobs, chip.reports, marks, time
