# =============================================================================
# iboc_model.py  Bit-accurate model of the signal path and chip
# =============================================================================

import math

import numpy as np

FFT_SIZE = 256
BLOCK_SAMPLES = 270
GUARD = 14
BLOCK_WORDS = 2 * BLOCK_SAMPLES
SLOTS = 120
SYMBOLS = 111
SOFT_BITS = 461
JOB_BYTES = SOFT_BITS + 2

# Loop constants
FREQ_BITS = 18
PHASE_BITS = 20
AMPLITUDE_MAX = 8191
ERROR_SHIFT = 4
ERROR_BITS = 12
INTEGRAL_SHIFT = 6
PROPORTIONAL_GAIN = 4
AMPLITUDE_SHIFT = 6
NORMALIZE_TARGET = 10
LOCK_LIMIT = 24576
REPORT_MIN = 16

# Combiner, equalizer, demapper constants
PAIR_SHIFT = 2
SINGLE_SHIFT = 1
COEF_ONE = 1024
COEF_BITS = 12
EQ_STEP_SHIFT = 20
NW_FRESH = 32
NW_ERROR_SHIFT = 5
NW_SHIFT = 3
SOFT_SHIFT = 5
SOFT_Q_MAX = 4

# Register map
REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_IRQ_MASK = 0x03
REG_JOB_COUNT = 0x04
REG_SLOT_EN = 0x10
ID_VALUE = 0x1B0C
CONTROL_REPORT_EN = 0x0001
CONTROL_CORE_RESET = 0x0100
CONTROL_FE_RESET = 0x0200

STATUS_SLOT_RANGE = 0x01
STATUS_SLOT_DISABLED = 0x02
STATUS_SHORT_BLOCK = 0x04
STATUS_LONG_BLOCK = 0x08
STATUS_FIFO_OVERRUN = 0x10
STATUS_RETUNE_UNEXPECTED = 0x20
STATUS_BUSY_DROP = 0x40


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def rnd(a, n):
    return (a + (1 << (n - 1))) >> n


def sat(a, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(a, low), high)


def msb(a):
    if a <= 0:
        return 0
    return a.bit_length() - 1


def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >= 1 << (width - 1):
        value -= 1 << width
    return value


def digitrev4(m):
    return ((m & 3) << 6) | (((m >> 2) & 3) << 4) | (((m >> 4) & 3) << 2) | ((m >> 6) & 3)


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

COS_TABLE = [round_away(32767 * math.cos(2 * math.pi * m / 1024)) for m in range(1024)]
SIN_TABLE = [round_away(32767 * math.sin(2 * math.pi * m / 1024)) for m in range(1024)]
TWIDDLE_TABLE = [(round_away(32767 * math.cos(2 * math.pi * e / 256)),
                  -round_away(32767 * math.sin(2 * math.pi * e / 256))) for e in range(256)]
DIGITREV = [digitrev4(m) for m in range(FFT_SIZE)]


def table_c(m):
    return COS_TABLE[m % 1024]


def table_s(m):
    return SIN_TABLE[m % 1024]


def twiddle(e):
    return TWIDDLE_TABLE[e % 256]


# -----------------------------------------------------------------------------
# Carrier map
# -----------------------------------------------------------------------------

KIND_REFERENCE = "reference"
KIND_TERTIARY = "tertiary"
KIND_SECONDARY = "secondary"
KIND_ID = "id"
KIND_PRIMARY = "primary"

MOD_BPSK = "bpsk"
MOD_QPSK = "qpsk"
MOD_QAM16 = "qam16"
MOD_QAM64 = "qam64"

SOFT_BITS_PER_MOD = {MOD_BPSK: 1, MOD_QPSK: 2, MOD_QAM16: 4, MOD_QAM64: 6}


def build_carrier_map():
    symbols = []
    symbols.append((1, True, KIND_REFERENCE, MOD_BPSK))
    for k in range(2, 27):
        symbols.append((k, True, KIND_TERTIARY, MOD_QPSK))
    for k in range(28, 53):
        symbols.append((k, True, KIND_SECONDARY, MOD_QAM16))
    for k in (-56, -55, -54, -53, -27, 27, 53, 54, 55, 56):
        symbols.append((k, False, KIND_ID, MOD_BPSK))
    for k in list(range(-81, -56)) + list(range(57, 82)):
        symbols.append((k, False, KIND_PRIMARY, MOD_QAM64))
    return symbols


# Each entry is (subcarrier, is_pair, kind, modulation).
CARRIER_MAP = build_carrier_map()
MODULATIONS = [entry[3] for entry in CARRIER_MAP]
assert len(CARRIER_MAP) == SYMBOLS
assert sum(SOFT_BITS_PER_MOD[m] for m in MODULATIONS) == SOFT_BITS


# -----------------------------------------------------------------------------
# Carrier recovery
# -----------------------------------------------------------------------------

def fresh_loop_state():
    return (0, 0, 2048)


# Returns buffer, state, E, locked, report, outstanding, unexpected
def cr_block(state, outstanding, retune, samples, report_enable=True, trace=None):
    theta, f, amplitude = state
    unexpected = False
    if retune:
        if outstanding is None:
            unexpected = True
        else:
            f = sat(f - 4 * outstanding, FREQ_BITS)
            outstanding = None

    p = theta << 4
    buffer = [0] * FFT_SIZE
    error_sum = 0
    for n in range(BLOCK_SAMPLES):
        xi, xq = samples[n]
        index = (p >> 10) & 1023
        c = COS_TABLE[index]
        s = SIN_TABLE[index]
        yi = rnd(xi * c + xq * s, 15)
        yq = rnd(xq * c - xi * s, 15)
        shift = NORMALIZE_TARGET - msb(amplitude)
        if shift >= 0:
            ni = yi << shift
            nq = yq << shift
        else:
            ni = yi >> -shift
            nq = yq >> -shift
        ui = sat(ni, 16)
        uq = sat(nq, 16)
        e = sat(uq >> ERROR_SHIFT, ERROR_BITS)
        f = sat(f + rnd(e, INTEGRAL_SHIFT), FREQ_BITS)
        p = (p + f + PROPORTIONAL_GAIN * e) & ((1 << PHASE_BITS) - 1)
        amplitude = min(max(amplitude + rnd((yi >> 3) - amplitude, AMPLITUDE_SHIFT), 0), AMPLITUDE_MAX)
        if n >= GUARD:
            m = n - GUARD
            buffer[DIGITREV[m]] = (ui, uq)
            error_sum += abs(e)
        if trace is not None:
            trace.append((index, yi, yq, shift, ui, uq, e, f, p, amplitude))

    theta = p >> 4
    locked = error_sum < LOCK_LIMIT
    report = None
    if report_enable and locked and outstanding is None:
        r = f >> 2
        if abs(r) >= REPORT_MIN:
            report = r
            outstanding = r
    return buffer, (theta, f, amplitude), error_sum, locked, report, outstanding, unexpected


def cr_word(theta, f, amplitude, report):
    return (to_unsigned(theta, 16) | (to_unsigned(f, 18) << 16) | (amplitude << 34)
            | (to_unsigned(report or 0, 16) << 47))


def fft_in_word(sample):
    return (to_unsigned(sample[0], 16) << 16) | to_unsigned(sample[1], 16)


# -----------------------------------------------------------------------------
# FFT
# -----------------------------------------------------------------------------

def _fft_stage_plan():
    plan = []
    for stage in range(4):
        span = 4 ** stage
        indices = []
        exponents = []
        for group in range(0, FFT_SIZE, 4 * span):
            for j in range(span):
                indices.append([group + j + m * span for m in range(4)])
                exponents.append([m * j * 4 ** (3 - stage) for m in range(4)])
        plan.append((np.array(indices), np.array(exponents)))
    return plan


FFT_PLAN = _fft_stage_plan()
TWIDDLE_RE = np.array([w[0] for w in TWIDDLE_TABLE], dtype=np.int64)
TWIDDLE_IM = np.array([w[1] for w in TWIDDLE_TABLE], dtype=np.int64)


# Input in buffer address order, output bins k = 0..255
def fft256(buffer, stages=False):
    ar = np.array([int(v[0]) for v in buffer], dtype=np.int64)
    ai = np.array([int(v[1]) for v in buffer], dtype=np.int64)
    results = []
    for stage in range(4):
        indices, exponents = FFT_PLAN[stage]
        br = ar[indices]
        bi = ai[indices]
        if stage > 0:
            wr = TWIDDLE_RE[exponents % 256]
            wi = TWIDDLE_IM[exponents % 256]
            pr = br * wr - bi * wi
            pi = br * wi + bi * wr
            br = (pr + (1 << 14)) >> 15
            bi = (pi + (1 << 14)) >> 15
            br[:, 0] = ar[indices[:, 0]]
            bi[:, 0] = ai[indices[:, 0]]
        b0r, b1r, b2r, b3r = br[:, 0], br[:, 1], br[:, 2], br[:, 3]
        b0i, b1i, b2i, b3i = bi[:, 0], bi[:, 1], bi[:, 2], bi[:, 3]
        yr = np.stack([b0r + b1r + b2r + b3r,
                       b0r + b1i - b2r - b3i,
                       b0r - b1r + b2r - b3r,
                       b0r - b1i - b2r + b3i], axis=1)
        yi = np.stack([b0i + b1i + b2i + b3i,
                       b0i - b1r - b2i + b3r,
                       b0i - b1i + b2i - b3i,
                       b0i + b1r - b2i - b3r], axis=1)
        if stage == 0:
            yr = yr >> 1
            yi = yi >> 1
        ar = ar.copy()
        ai = ai.copy()
        ar[indices] = yr
        ai[indices] = yi
        results.append(list(zip(ar.tolist(), ai.tolist())))
    if stages:
        return results[-1], results
    return results[-1]


def fft_ws_location(frame, k):
    digits = [(k >> (2 * d)) & 3 for d in range(4)]
    return sum(digits) % 4, 64 * frame + (k >> 2)


def fft_ws_word(value):
    return (to_unsigned(value[0], 24) << 24) | to_unsigned(value[1], 24)


# -----------------------------------------------------------------------------
# Combiner
# -----------------------------------------------------------------------------

def combine(bins):
    symbols = []
    for k, is_pair, kind, modulation in CARRIER_MAP:
        if is_pair:
            plus = bins[k % 256]
            minus = bins[(-k) % 256]
            dr = plus[0] - minus[0]
            di = plus[1] + minus[1]
            symbols.append((sat(rnd(dr, PAIR_SHIFT), 16), sat(rnd(di, PAIR_SHIFT), 16)))
        else:
            x = bins[k % 256]
            symbols.append((sat(rnd(x[0], SINGLE_SHIFT), 16), sat(rnd(x[1], SINGLE_SHIFT), 16)))
    return symbols


# -----------------------------------------------------------------------------
# Equalizer
# -----------------------------------------------------------------------------

LEVELS = {MOD_QAM64: (1024, 7), MOD_QAM16: (2048, 3), MOD_QPSK: (4096, 1), MOD_BPSK: (4096, 1)}


def slice_component(z, modulation):
    step, outer = LEVELS[modulation]
    d = step * (2 * (z // (2 * step)) + 1)
    return min(max(d, -outer * step), outer * step)


def decide(z, modulation):
    dr = slice_component(z[0], modulation)
    if modulation == MOD_BPSK:
        return (dr, 0)
    return (dr, slice_component(z[1], modulation))


def fresh_entries():
    return [(COEF_ONE, 0, NW_FRESH)] * SYMBOLS


# Returns z, old nw, new entries, count used, next count
def equalize(entries, symbols, fresh, count=0, locked=True):
    if fresh:
        entries = fresh_entries()
        count = 0
    outputs = []
    weights = []
    updated = []
    for index, (v, entry) in enumerate(zip(symbols, entries)):
        gr, gi, nw = entry
        vr, vi = v
        zr = sat(rnd(gr * vr - gi * vi, 10), 16)
        zi = sat(rnd(gr * vi + gi * vr, 10), 16)
        dr, di = decide((zr, zi), MODULATIONS[index])
        er = dr - zr
        ei = di - zi
        new_gr = sat(gr + rnd(er * vr + ei * vi, EQ_STEP_SHIFT), COEF_BITS)
        new_gi = sat(gi + rnd(ei * vr - er * vi, EQ_STEP_SHIFT), COEF_BITS)
        m = min(255, (abs(er) + abs(ei)) >> NW_ERROR_SHIFT)
        new_nw = nw + ((m - nw + 4) >> NW_SHIFT)
        outputs.append((zr, zi))
        weights.append(nw)
        if locked:
            updated.append((new_gr, new_gi, new_nw))
        else:
            updated.append(entry)
    return outputs, weights, updated, count, (count + 1) & 255


def eq_entry_word(entry):
    gr, gi, nw = entry
    return to_unsigned(gr, 12) | (to_unsigned(gi, 12) << 12) | (nw << 24)


def eq_location(slot, word):
    return slot % 5, 81 * (slot // 5) + word


def eq_words(entries, count):
    words = []
    for w in range(56):
        low = eq_entry_word(entries[2 * w])
        high = eq_entry_word(entries[2 * w + 1]) if 2 * w + 1 < SYMBOLS else 0
        words.append(low | (high << 32))
    words.append(count & 255)
    return words


# -----------------------------------------------------------------------------
# Demapper
# -----------------------------------------------------------------------------

def soft_bit(t, q):
    return sat(t >> (SOFT_SHIFT + q), 8)


def component_metrics(u, modulation):
    if modulation == MOD_QAM64:
        level = 1024
        return [u, 4 * level - abs(u), 2 * level - abs(abs(u) - 4 * level)]
    if modulation == MOD_QAM16:
        level = 2048
        return [u, 2 * level - abs(u)]
    return [u]


def demap_symbol(z, nw, modulation):
    q = min(msb(nw), SOFT_Q_MAX)
    if modulation == MOD_BPSK:
        metrics = [z[0]]
    else:
        metrics = component_metrics(z[0], modulation) + component_metrics(z[1], modulation)
    return [soft_bit(t, q) for t in metrics]


def demap(outputs, weights):
    bits = []
    for index, (z, nw) in enumerate(zip(outputs, weights)):
        bits.extend(demap_symbol(z, nw, MODULATIONS[index]))
    return bits


# -----------------------------------------------------------------------------
# Job from a block
# -----------------------------------------------------------------------------

def process_job(buffer, slot, entries, count, fresh, locked=True):
    bins = fft256(buffer)
    symbols = combine(bins)
    outputs, weights, updated, used_count, new_count = equalize(entries, symbols, fresh, count, locked)
    bits = demap(outputs, weights)
    job = [slot & 0x7F, used_count] + [b & 0xFF for b in bits]
    return job, updated, new_count, symbols, outputs


# -----------------------------------------------------------------------------
# Chip
# -----------------------------------------------------------------------------

class Chip:

    def __init__(self):
        self.jobs = []
        self.reports = []
        self.block_log = []
        self.power_on()

    def power_on(self):
        self.control = CONTROL_REPORT_EN
        self.status = 0
        self.irq_mask = 0
        self.job_count = 0
        self.slot_enable = [False] * SLOTS
        self.loop_state = [fresh_loop_state()] * SLOTS
        self.eq_entries = [fresh_entries()] * SLOTS
        self.eq_count = [0] * SLOTS
        self.fresh = [True] * SLOTS
        self.outstanding = [None] * SLOTS
        self.open_block = None
        self.after_block = False

    # Resets
    def rst_n(self):
        self.power_on()

    def core_reset(self):
        self.fresh = [True] * SLOTS
        self.outstanding = [None] * SLOTS
        self.open_block = None
        self.after_block = False

    def fe_reset(self):
        self.outstanding = [None] * SLOTS
        self.open_block = None
        self.after_block = False

    # Registers
    def spi_write(self, address, data):
        data &= 0xFFFF
        if address == REG_CONTROL:
            self.control = data & CONTROL_REPORT_EN
            if data & CONTROL_CORE_RESET:
                self.core_reset()
            if data & CONTROL_FE_RESET:
                self.fe_reset()
        elif address == REG_STATUS:
            self.status &= ~data
        elif address == REG_IRQ_MASK:
            self.irq_mask = data & 0x7F
        elif REG_SLOT_EN <= address < REG_SLOT_EN + 8:
            base = 16 * (address - REG_SLOT_EN)
            for b in range(16):
                slot = base + b
                if slot >= SLOTS:
                    continue
                enable = bool((data >> b) & 1)
                if enable and not self.slot_enable[slot]:
                    self.fresh[slot] = True
                    if self.open_block is not None and self.open_block["slot"] == slot:
                        self.open_block["enabled_again"] = True
                self.slot_enable[slot] = enable

    def spi_read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.control
        if address == REG_STATUS:
            return self.status
        if address == REG_IRQ_MASK:
            return self.irq_mask
        if address == REG_JOB_COUNT:
            return self.job_count & 0xFFFF
        if REG_SLOT_EN <= address < REG_SLOT_EN + 8:
            base = 16 * (address - REG_SLOT_EN)
            value = 0
            for b in range(16):
                if base + b < SLOTS and self.slot_enable[base + b]:
                    value |= 1 << b
            return value
        return 0

    def irq(self):
        return (self.status & self.irq_mask) != 0

    # Front-end words
    def fe_word(self, valid, sob, data):
        if not valid:
            return
        if sob:
            self.header(data)
        else:
            self.sample(data)

    def header(self, data):
        if self.open_block is not None:
            self.status |= STATUS_SHORT_BLOCK
            self.open_block = None
        self.after_block = False
        slot = data & 0x7F
        retune = bool(data & 0x80)
        if slot >= SLOTS:
            self.status |= STATUS_SLOT_RANGE
            return
        if not self.slot_enable[slot]:
            self.status |= STATUS_SLOT_DISABLED
            # the board applied the report, so a refused flagged header ends it too
            if retune:
                self.outstanding[slot] = None
            return
        fresh = self.fresh[slot]
        outstanding = self.outstanding[slot]
        if retune:
            if outstanding is None:
                self.status |= STATUS_RETUNE_UNEXPECTED
            else:
                self.outstanding[slot] = None
        self.open_block = {"slot": slot, "retune": retune and outstanding is not None,
                           "outstanding": outstanding, "fresh": fresh,
                           "enabled_again": False, "words": []}

    def sample(self, data):
        block = self.open_block
        if block is None:
            if self.after_block:
                self.status |= STATUS_LONG_BLOCK
            return
        block["words"].append(to_signed(data, 16))
        if len(block["words"]) == BLOCK_WORDS:
            self.commit(block)
            self.open_block = None
            self.after_block = True

    def commit(self, block):
        slot = block["slot"]
        words = block["words"]
        samples = [(words[2 * n], words[2 * n + 1]) for n in range(BLOCK_SAMPLES)]
        state = fresh_loop_state() if block["fresh"] else self.loop_state[slot]
        # The outstanding mark was cleared at the header; a flagged block
        # applies the value it found there.
        outstanding = block["outstanding"] if block["retune"] else self.outstanding[slot]
        buffer, new_state, error_sum, locked, report, new_outstanding, _ = cr_block(
            state, outstanding, block["retune"], samples,
            report_enable=bool(self.control & CONTROL_REPORT_EN))
        self.loop_state[slot] = new_state
        self.outstanding[slot] = new_outstanding
        if not block["enabled_again"]:
            self.fresh[slot] = False
        if report is not None:
            self.reports.append((slot, to_unsigned(report, 16)))

        job, updated, new_count, symbols, outputs = process_job(
            buffer, slot, self.eq_entries[slot], self.eq_count[slot], block["fresh"], locked)
        self.eq_entries[slot] = updated
        self.eq_count[slot] = new_count
        self.job_count += 1
        self.jobs.append(job)
        self.block_log.append({"slot": slot, "fresh": block["fresh"], "E": error_sum,
                               "locked": locked, "report": report, "state": new_state,
                               "symbols": symbols, "z": outputs, "job": job})
        return job


# Events ('fe', valid, sob, data), ('spi_write', address, data),
# ('rst_n',), ('core_reset',) and ('fe_reset',) give ('job', bytes) and
# ('report', slot, value) in order.
def run_chip(events):
    chip = Chip()
    for event in events:
        jobs_before = len(chip.jobs)
        reports_before = len(chip.reports)
        kind = event[0]
        if kind == "fe":
            chip.fe_word(*event[1:])
        elif kind == "spi_write":
            chip.spi_write(event[1], event[2])
        elif kind == "rst_n":
            chip.rst_n()
        elif kind == "core_reset":
            chip.core_reset()
        elif kind == "fe_reset":
            chip.fe_reset()
        for report in chip.reports[reports_before:]:
            yield ("report",) + report
        for job in chip.jobs[jobs_before:]:
            yield ("job", job)
