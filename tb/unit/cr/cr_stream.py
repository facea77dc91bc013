# =============================================================================
# cr_stream.py  Carrier-recovery stream reference and scenario builder
# =============================================================================

import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import iboc_model as model  # noqa: E402
from model import iboc_stimulus as stimulus  # noqa: E402


# -----------------------------------------------------------------------------
# Slot-level reference around the model's block arithmetic
# -----------------------------------------------------------------------------

class CarrierRecoveryReference:

    def __init__(self):
        self.state = [None] * model.SLOTS
        self.report_en = True
        self.expected = []
        self.reports = []
        self.core_reset()

    def core_reset(self):
        self.fresh = [True] * model.SLOTS
        self.outstanding = [None] * model.SLOTS
        self.open = None
        self.buffer = 0

    def mark_reset(self):
        self.outstanding = [None] * model.SLOTS

    def rise(self, slot):
        self.fresh[slot] = True
        if self.open is not None and self.open["slot"] == slot:
            self.open["enabled_again"] = True

    def header(self, word, busy):
        self.open = None
        slot = word & 0x7F
        retune = bool(word & 0x80)
        outstanding = self.outstanding[slot]
        if retune:
            if outstanding is None:
                self.expected.append("U")
            self.outstanding[slot] = None
        if busy:
            self.expected.append("B")
            return
        self.open = {"slot": slot, "fresh": self.fresh[slot],
                     "retune": retune and outstanding is not None,
                     "outstanding": outstanding, "enabled_again": False, "words": []}

    def refused_header(self, word):
        # ends an open block, clears a flagged slot's mark, starts nothing
        self.open = None
        slot = word & 0x7F
        if word & 0x80 and slot < model.SLOTS:
            self.outstanding[slot] = None

    def word(self, value):
        block = self.open
        if block is None:
            return None
        block["words"].append(model.to_signed(value, 16))
        if len(block["words"]) == model.BLOCK_WORDS:
            return self.commit(block)
        return None

    def commit(self, block):
        slot = block["slot"]
        words = block["words"]
        samples = [(words[2 * n], words[2 * n + 1]) for n in range(model.BLOCK_SAMPLES)]
        if block["fresh"] or self.state[slot] is None:
            start = model.fresh_loop_state()
        else:
            start = self.state[slot]
        outstanding = block["outstanding"] if block["retune"] else self.outstanding[slot]
        buffer, new_state, error_sum, locked, report, new_outstanding, _ = model.cr_block(
            start, outstanding, block["retune"], samples, report_enable=self.report_en)
        self.expected.append(f"C {self.buffer} {slot} {int(block['fresh'])} {int(locked)}")
        for value in buffer:
            self.expected.append(f"D {model.fft_in_word(value):08x}")
        if report is not None:
            self.expected.append(f"P {slot} {model.to_unsigned(report, 16):04x}")
            self.reports.append((slot, report))
        self.state[slot] = new_state
        self.outstanding[slot] = new_outstanding
        if not block["enabled_again"]:
            self.fresh[slot] = False
        self.buffer ^= 1
        self.open = None
        return {"slot": slot, "report": report, "locked": locked, "E": error_sum,
                "state": new_state, "fresh": block["fresh"]}


# -----------------------------------------------------------------------------
# Scenario
# -----------------------------------------------------------------------------

def random_samples(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                for _ in range(model.BLOCK_SAMPLES)]
    if kind == 1:
        corners = (-32768, 32767, 0, -1, 1)
        return [(rng.choice(corners), rng.choice(corners)) for _ in range(model.BLOCK_SAMPLES)]
    if kind == 2:
        return [(rng.randrange(-4, 4), rng.randrange(-4, 4)) for _ in range(model.BLOCK_SAMPLES)]
    return [(-32768, -32768)] * model.BLOCK_SAMPLES


def loop_step(p, f, amplitude, xi, xq):
    """One sample of the loop, as in the model, for building adaptive input."""
    index = (p >> 10) & 1023
    c = model.COS_TABLE[index]
    s = model.SIN_TABLE[index]
    yi = model.rnd(xi * c + xq * s, 15)
    yq = model.rnd(xq * c - xi * s, 15)
    shift = model.NORMALIZE_TARGET - model.msb(amplitude)
    nq = yq << shift if shift >= 0 else yq >> -shift
    e = model.sat(model.sat(nq, 16) >> model.ERROR_SHIFT, model.ERROR_BITS)
    f = model.sat(f + model.rnd(e, model.INTEGRAL_SHIFT), model.FREQ_BITS)
    p = (p + f + model.PROPORTIONAL_GAIN * e) & ((1 << model.PHASE_BITS) - 1)
    amplitude = min(max(amplitude + model.rnd((yi >> 3) - amplitude, model.AMPLITUDE_SHIFT), 0),
                    model.AMPLITUDE_MAX)
    return p, f, amplitude


class SaturationScenario:
    """Drives one slot's frequency into both limits, with retunes at each."""

    SLOT = 7
    RADIUS = 20000

    def __init__(self):
        self.reference = CarrierRecoveryReference()
        self.records = []
        self.state = model.fresh_loop_state()
        self.statistics = {"commits": 0, "reports": 0, "retunes": 0}
        limit_high = (1 << (model.FREQ_BITS - 1)) - 1
        limit_low = -(1 << (model.FREQ_BITS - 1))
        self.until(lambda f: f == limit_high, "up")
        self.blocks(2, "up")
        self.until(lambda f: f == limit_low, "down")
        self.blocks(2, "down")
        self.blocks(1, "follow")
        self.until(lambda f: f == limit_high, "up")
        self.blocks(1, "follow", retune=True)
        self.until(lambda f: f == limit_low, "down")
        self.blocks(1, "follow", retune=True)
        self.records.append("I")
        self.records.append("G 20")

    def until(self, condition, mode):
        for _ in range(80):
            if condition(self.state[1]):
                return
            self.blocks(1, mode)
        raise RuntimeError("frequency limit not reached")

    def blocks(self, count, mode, retune=False):
        for _ in range(count):
            theta, f, amplitude = self.state
            p = theta << 4
            words = []
            for _ in range(model.BLOCK_SAMPLES):
                angle = 2 * math.pi * ((p >> 10) & 1023) / 1024
                if mode == "up":
                    angle += math.pi / 2
                elif mode == "down":
                    angle -= math.pi / 2
                xi = int(round(self.RADIUS * math.cos(angle)))
                xq = int(round(self.RADIUS * math.sin(angle)))
                words += [model.to_unsigned(xi, 16), model.to_unsigned(xq, 16)]
                p, f, amplitude = loop_step(p, f, amplitude, xi, xq)
            word = self.SLOT | (0x80 if retune else 0)
            self.records.append(f"H {word:04x} 0 0")
            self.reference.header(word, False)
            self.statistics["retunes"] += int(retune)
            result = None
            for value in words:
                self.records.append(f"W {value:04x}")
                result = self.reference.word(value) or result
            self.state = result["state"]
            self.statistics["commits"] += 1
            self.statistics["reports"] += int(result["report"] is not None)

    def write(self, stimulus_path, expected_path):
        Scenario.write(self, stimulus_path, expected_path)


class Scenario:
    """Builds the stimulus records and the expected outputs together."""

    def __init__(self, seed, blocks, slots=None, profile="mixed"):
        self.rng = random.Random(seed)
        # Refused headers draw from their own generator, so the other
        # choices of a seed stay as they were.
        self.refused_rng = random.Random(seed + 7919)
        self.reference = CarrierRecoveryReference()
        self.records = []
        self.profile = profile
        if slots is None:
            slots = sorted(self.rng.sample(range(model.SLOTS), 6) + [0, 119])
        self.slots = slots
        self.stations = {}
        for index, slot in enumerate(slots):
            level = self.rng.choice([-1, 0, 1, 1, 2, 3, 5, 7])
            offset = self.rng.choice([0.0, 3.0, -7.5, 20.0, -25.0, 45.0, -60.0, 120.0])
            noise = self.rng.choice([-70.0, -40.0, -25.0])
            self.stations[slot] = stimulus.Station(seed * 1000 + index, level_shift=level,
                                                   offset_hz=offset, noise_dbc=noise,
                                                   phase=self.rng.uniform(0, 6.28))
        self.block_complete = True
        self.statistics = {"commits": 0, "reports": 0, "short": 0, "busy": 0,
                           "retunes": 0, "unexpected": 0, "rises": 0, "core_resets": 0,
                           "mark_resets": 0, "locked": 0, "fresh_commits": 0, "refused": 0,
                           "refused_marks": 0}
        self.build(blocks)

    def chance(self, name):
        table = {
            "mixed": {"short": 0.08, "busy": 0.03, "unexpected": 0.04, "rise_mid": 0.05,
                      "rise_before": 0.04, "enable": 0.03, "core_mid": 0.02,
                      "core_between": 0.01, "mark_mid": 0.02, "mark_between": 0.01,
                      "noise": 0.05},
            "clean": {"short": 0.0, "busy": 0.0, "unexpected": 0.0, "rise_mid": 0.0,
                      "rise_before": 0.0, "enable": 0.0, "core_mid": 0.0,
                      "core_between": 0.0, "mark_mid": 0.0, "mark_between": 0.0,
                      "noise": 0.0},
        }[self.profile]
        return self.rng.random() < table[name]

    def refused(self, where):
        """A refused header with the retune flag, as front-end receive passes it on."""
        rng = self.refused_rng
        share = {"before": 0.06, "mid": 0.05}[where] if self.profile == "mixed" else 0.0
        if rng.random() >= share:
            return
        marked = [s for s in self.slots if self.reference.outstanding[s] is not None]
        if marked and rng.random() < 0.5:
            slot = rng.choice(marked)
        elif rng.random() < 0.7:
            slot = rng.choice(self.slots)
        else:
            slot = rng.randrange(model.SLOTS, 128)
        word = slot | 0x80 | (rng.randrange(256) << 8)
        self.records.append(f"H {word:04x} {int(rng.random() < 0.2)} 1")
        self.statistics["refused"] += 1
        self.statistics["refused_marks"] += int(slot < model.SLOTS and
                                                self.reference.outstanding[slot] is not None)
        self.reference.refused_header(word)
        # carrier recovery ignores words until the next header
        for _ in range(rng.choice([0, 0, 1, 3])):
            self.records.append(f"W {rng.randrange(65536):04x}")

    def idle(self):
        if self.block_complete:
            self.records.append("I")

    def build(self, blocks):
        reference = self.reference
        for _ in range(blocks):
            slot = self.rng.choice(self.slots)
            station = self.stations[slot]
            samples, retune, _ = station.next_block()
            if self.chance("noise"):
                samples = random_samples(self.rng)

            if self.chance("enable"):
                self.idle()
                reference.report_en = not reference.report_en if self.rng.random() < 0.5 else True
                self.records.append(f"E {int(reference.report_en)}")
            if self.chance("rise_before"):
                target = self.rng.choice(self.slots)
                self.records.append(f"R {target}")
                reference.rise(target)
                self.statistics["rises"] += 1
            if self.chance("core_between"):
                self.idle()
                self.records.append("C")
                reference.core_reset()
                self.statistics["core_resets"] += 1
            if self.chance("mark_between"):
                self.idle()
                self.records.append("X")
                reference.mark_reset()
                self.statistics["mark_resets"] += 1

            self.refused("before")

            if self.chance("unexpected"):
                retune = True
            word = slot | (0x80 if retune else 0) | (self.rng.randrange(256) << 8)
            busy = self.chance("busy")
            if busy:
                self.idle()
            self.records.append(f"H {word:04x} {int(busy)} 0")
            unexpected_before = reference.expected.count("U")
            reference.header(word, busy)
            if retune:
                self.statistics["retunes"] += 1
            self.statistics["unexpected"] += reference.expected.count("U") - unexpected_before
            if busy:
                self.statistics["busy"] += 1
                self.block_complete = True
                continue

            words = []
            for xi, xq in samples:
                words.append(model.to_unsigned(xi, 16))
                words.append(model.to_unsigned(xq, 16))
            length = model.BLOCK_WORDS
            ending = None
            if self.chance("short"):
                length = self.rng.choice([0, 1, 2, 3, self.rng.randrange(540), 538, 539])
            elif self.chance("core_mid"):
                length = self.rng.randrange(540)
                ending = "C"
            elif self.chance("mark_mid"):
                ending = "X"
                mark_at = self.rng.randrange(540)
            rise_at = self.rng.randrange(540) if self.chance("rise_mid") else None
            rise_slot = slot if self.rng.random() < 0.7 else self.rng.choice(self.slots)
            refused_at = self.refused_rng.randrange(540)

            result = None
            for position in range(length):
                if rise_at == position:
                    self.records.append(f"R {rise_slot}")
                    reference.rise(rise_slot)
                    self.statistics["rises"] += 1
                if ending == "X" and mark_at == position:
                    self.records.append("X")
                    reference.mark_reset()
                    self.statistics["mark_resets"] += 1
                if refused_at == position and length == model.BLOCK_WORDS:
                    self.refused("mid")
                self.records.append(f"W {words[position]:04x}")
                result = reference.word(words[position]) or result
            if ending == "C":
                self.records.append("C")
                reference.core_reset()
                self.statistics["core_resets"] += 1

            self.block_complete = length == model.BLOCK_WORDS
            if length < model.BLOCK_WORDS and ending is None:
                self.statistics["short"] += 1
            if result is not None:
                self.statistics["commits"] += 1
                self.statistics["locked"] += int(result["locked"])
                self.statistics["fresh_commits"] += int(result["fresh"])
                if result["report"] is not None:
                    self.statistics["reports"] += 1
                    station.apply_report(model.to_unsigned(result["report"], 16))
        self.idle()
        self.records.append("G 20")

    def write(self, stimulus_path, expected_path):
        with open(stimulus_path, "w") as handle:
            handle.write("\n".join(self.records + ["Q"]) + "\n")
        with open(expected_path, "w") as handle:
            handle.write("\n".join(self.reference.expected) + "\n")
