# =============================================================================
# path_stream.py  Receive path scenario at the front-end pins
# =============================================================================

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "fe"))

import cr_stream  # noqa: E402
import fe_stream  # noqa: E402

model = cr_stream.model
stimulus = cr_stream.stimulus


class PathScenario:
    """Blocks back to back at the full bus rate, with the reports fed back."""

    def __init__(self, seed, blocks, extras=True, resets=False):
        self.rng = random.Random(seed)
        # Retune flags of refused headers and late resets draw from their
        # own generator, so the other choices of a seed stay as they were.
        self.extra_rng = random.Random(seed + 7919)
        self.resets = resets
        self.tagged = {}
        self.slot_enable = [True] * model.SLOTS
        for slot in self.rng.sample(range(model.SLOTS), 10):
            self.slot_enable[slot] = False
        enabled = [s for s in range(model.SLOTS) if self.slot_enable[s]]
        self.slots = self.rng.sample(enabled, 5)
        self.framing = fe_stream.Framing(self.slot_enable)
        self.reference = cr_stream.CarrierRecoveryReference()
        self.chip_events = [("spi_write", model.REG_SLOT_EN + n,
                             sum(1 << b for b in range(16)
                                 if 16 * n + b < model.SLOTS and self.slot_enable[16 * n + b]))
                            for n in range(8)]
        self.records = []
        self.stations = {}
        for index, slot in enumerate(self.slots):
            self.stations[slot] = stimulus.Station(seed * 100 + index,
                                                   level_shift=self.rng.choice([-1, 0, 1, 3, 6]),
                                                   offset_hz=self.rng.choice([15.0, -30.0, 45.0, 0.0]),
                                                   noise_dbc=-50.0,
                                                   phase=self.rng.uniform(0, 6.28))
        self.extras = extras
        self.build(blocks)

    def word(self, sob, data):
        self.records.append(f"1 {sob} {data:04x}")
        self.chip_events.append(("fe", True, bool(sob), data))
        forwarded = self.framing.open and self.framing.count < model.BLOCK_WORDS
        self.framing.word(sob, data)
        if sob:
            if data & 0x7F < model.SLOTS and self.slot_enable[data & 0x7F]:
                self.reference.header(data, False)
            elif data & 0x80:
                self.reference.refused_header(data)
            else:
                # the rejected header still closes the open block
                self.reference.open = None
            return None
        if forwarded:
            return self.reference.word(data)
        return None

    def build(self, blocks):
        rng = self.rng
        for _ in range(blocks):
            reset_at = None
            kind = "normal"
            if self.extras:
                kind = rng.choices(["normal", "range", "disabled", "short", "long"],
                                   [16, 1, 1, 1, 1])[0]
            flag = 0x80 if self.extra_rng.random() < 0.5 else 0
            if kind == "range":
                self.word(1, rng.randrange(120, 128) | flag)
                for _ in range(model.BLOCK_WORDS):
                    self.word(0, rng.randrange(65536))
                continue
            if kind == "disabled":
                slot = rng.choice([s for s in range(model.SLOTS) if not self.slot_enable[s]])
                self.word(1, slot | flag)
                for _ in range(model.BLOCK_WORDS):
                    self.word(0, rng.randrange(65536))
                continue
            slot = rng.choice(self.slots)
            samples, retune, _ = self.stations[slot].next_block()
            words = []
            for xi, xq in samples:
                words.append(model.to_unsigned(xi, 16))
                words.append(model.to_unsigned(xq, 16))
            if kind == "short":
                words = words[:rng.randrange(1, 540)]
            elif kind == "long":
                words = words + [rng.randrange(65536) for _ in range(rng.randrange(1, 8))]
            header = slot | (0x80 if retune else 0)
            if self.resets:
                # reserved bits name the block for the replay
                header |= (len(self.tagged) & 0xFF) << 8
                self.tagged[header] = words
                if rng.random() < 0.4:
                    reset_at = len(self.records) + rng.randrange(len(words) + 1)
                    reset_kind = rng.choice(["fe", "core", "both", "rst"])
            result = self.word(1, header)
            for value in words:
                result = self.word(0, value) or result
            if reset_at is not None and self.extra_rng.random() < 0.25:
                # a few fe_clk cycles after the last word, as the block commits
                self.records.append(f"R {reset_kind} {self.extra_rng.randrange(8)}")
            elif reset_at is not None:
                self.records.insert(reset_at, f"R {reset_kind} 0")
            if result is not None and result["report"] is not None:
                self.stations[slot].apply_report(model.to_unsigned(result["report"], 16))
        for _ in range(300):
            self.records.append("0 0 0000")

    def replay(self, output_path):
        """Expected stream and reports from the order of events at carrier recovery."""
        reference = cr_stream.CarrierRecoveryReference()
        with open(output_path) as handle:
            lines = [line.split() for line in handle if line.strip()]
        header = None
        mark_held = False
        for fields in lines:
            if fields[0] == "H" and fields[2] == "1":
                reference.refused_header(int(fields[1], 16))
                header = None
            elif fields[0] == "H":
                header = int(fields[1], 16)
                reference.header(header, False)
            elif fields[0] == "M":
                mark_held = True
            elif fields[0] == "C":
                if header is not None:
                    for value in self.tagged[header][:model.BLOCK_WORDS]:
                        reference.word(value)
                    if mark_held:
                        reference.outstanding[header & 0x7F] = None
                header = None
                mark_held = False
            elif fields[0] == "R":
                if fields[1] == "core":
                    header = None
                    reference.core_reset()
                elif fields[1] == "marks":
                    reference.mark_reset()
        return reference

    def chip_reports(self):
        return [(event[1], event[2]) for event in model.run_chip(self.chip_events)
                if event[0] == "report"]

    def write(self, stimulus_path, expected_path):
        with open(stimulus_path, "w") as handle:
            handle.write("\n".join(self.records + ["Q"]) + "\n")
        lines = [line for line in self.reference.expected if line[0] in "CDPUB"]
        lines += [f"O {slot} {model.to_unsigned(value, 16):04x}"
                  for slot, value in self.reference.reports]
        lines += [f"E {name}" for name in self.framing.events]
        with open(expected_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
