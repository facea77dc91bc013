# =============================================================================
# fe_stream.py  Front-end receive stimulus, framing reference and checks
# =============================================================================

import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import iboc_model as model  # noqa: E402

BLOCK_WORDS = model.BLOCK_WORDS


# -----------------------------------------------------------------------------
# Framing reference, section 2.2 as seen at the sample port
# -----------------------------------------------------------------------------

class Framing:

    def __init__(self, slot_enable):
        self.slot_enable = slot_enable
        self.forwarded = []
        self.events = []
        self.reset()

    def reset(self):
        self.open = False
        self.count = 0

    def word(self, sob, data):
        if sob:
            if self.open and self.count < BLOCK_WORDS:
                self.events.append("short_block")
            slot = data & 0x7F
            self.count = 0
            self.open = False
            if slot >= model.SLOTS:
                self.events.append("slot_range")
            elif not self.slot_enable[slot]:
                self.events.append("slot_disabled")
            else:
                self.open = True
                self.forwarded.append((1, 0, data))
            # a refused header with the retune flag goes on, marked refused
            if not self.open and data & 0x80:
                self.forwarded.append((1, 1, data))
        elif self.open:
            if self.count < BLOCK_WORDS:
                self.count += 1
                self.forwarded.append((0, 0, data))
            else:
                self.events.append("long_block")


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

class Stimulus:
    """fe_clk cycles as (valid, sob, data), with reset records between them."""

    def __init__(self, seed, blocks, profile):
        self.rng = random.Random(seed)
        self.profile = profile
        self.slot_enable = [self.rng.random() < 0.8 for _ in range(model.SLOTS)]
        self.records = []
        self.blocks = []
        self.framing = Framing(self.slot_enable)
        self.build(blocks)

    def cycle(self, valid, sob, data):
        self.records.append(f"{int(valid)} {int(sob)} {data:04x}")
        if valid:
            self.framing.word(sob, data)

    def idle_cycles(self, count):
        for _ in range(count):
            # sob and data are ignored without valid
            self.cycle(0, self.rng.random() < 0.3, self.rng.randrange(65536))

    def build(self, blocks):
        rng = self.rng
        full_rate = self.profile in ("full_rate", "overrun", "resets")
        if self.profile in ("mixed",):
            for _ in range(rng.randrange(5)):
                self.cycle(1, 0, rng.randrange(65536))
        for index in range(blocks):
            kind = "normal"
            if self.profile == "mixed":
                kind = rng.choices(["normal", "range", "disabled", "short", "long", "empty"],
                                   [10, 1, 1, 2, 2, 1])[0]
            if kind == "range":
                slot = rng.randrange(120, 128)
            elif kind == "disabled":
                disabled = [s for s in range(model.SLOTS) if not self.slot_enable[s]]
                slot = rng.choice(disabled)
            else:
                enabled = [s for s in range(model.SLOTS) if self.slot_enable[s]]
                slot = rng.choice(enabled)
            header = slot | (rng.randrange(2) << 7) | (rng.randrange(256) << 8)
            if self.profile == "resets" and rng.random() < 0.3:
                # reset, then this header in the first cycle after release
                self.records.append(f"A {rng.choice(['fe', 'core', 'both', 'rst'])}")
            length = BLOCK_WORDS
            if kind == "short":
                length = rng.choice([0, 1, 2, rng.randrange(540), 539])
            elif kind == "long":
                length = BLOCK_WORDS + rng.choice([1, 2, rng.randrange(1, 40)])
            elif kind == "empty":
                length = 0
            words = [rng.randrange(65536) for _ in range(length)]
            self.blocks.append((header, words))
            self.cycle(1, 1, header)
            for word in words:
                if not full_rate and rng.random() < 0.25:
                    self.idle_cycles(rng.randrange(1, 4))
                self.cycle(1, 0, word)
            if not full_rate and rng.random() < 0.3:
                self.idle_cycles(rng.randrange(1, 20))
            if self.profile == "resets" and rng.random() < 0.5:
                self.add_reset_inside(len(self.records))
        self.idle_cycles(200)

    def add_reset_inside(self, end):
        # a reset at a random cycle of the block just written
        start = end - BLOCK_WORDS - 1
        position = self.rng.randrange(max(start, 0), end)
        kind = self.rng.choice(["fe", "core", "both", "rst"])
        self.records.insert(position, f"R {kind}")

    def clean_headers(self, before=12, after=4):
        """Headers of accepted blocks that no reset comes near."""
        cycle = 0
        resets = []
        releases = []
        spans = []
        for record in self.records:
            if record.startswith("R"):
                resets.append(cycle)
                continue
            if record.startswith("A"):
                releases.append(cycle)
                continue
            valid, sob, data = record.split()
            if valid == "1" and sob == "1":
                spans.append([int(data, 16), cycle, cycle])
            elif valid == "1" and spans:
                spans[-1][2] = cycle
            cycle += 1
        clean = []
        for index, (header, first, last) in enumerate(spans):
            slot = header & 0x7F
            if slot >= model.SLOTS or not self.slot_enable[slot]:
                continue
            near = any(first - before <= r <= last + after for r in resets)
            near = near or any(first < r <= last + after for r in releases)
            if not near:
                clean.append(index)
        return clean

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.records + ["Q"]) + "\n")


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def read_output(path):
    forwarded = []
    events = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "F":
                forwarded.append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
            elif fields[0] == "E":
                events.append(fields[1])
    return forwarded, events


def split_blocks(forwarded):
    blocks = []
    for start, refused, data in forwarded:
        if refused and not start:
            return None
        if start:
            blocks.append((data, refused, []))
        elif blocks and not blocks[-1][1]:
            blocks[-1][2].append(data)
        else:
            return None
    return blocks


def check_exact(stimulus, output_path):
    forwarded, events = read_output(output_path)
    if forwarded != stimulus.framing.forwarded:
        for index, (want, have) in enumerate(zip(stimulus.framing.forwarded, forwarded)):
            if want != have:
                return f"forwarded word {index}: expected {want}, got {have}"
        return (f"forwarded {len(forwarded)} words, expected "
                f"{len(stimulus.framing.forwarded)}")
    if events != stimulus.framing.events:
        return f"events {events[:8]}..., expected {stimulus.framing.events[:8]}..."
    return None


def check_prefixes(stimulus, output_path, need_overrun):
    """Each forwarded block must be the start of the sent block it names."""
    forwarded, events = read_output(output_path)
    blocks = split_blocks(forwarded)
    if blocks is None:
        return "a sample word was forwarded before any header, after a refused one, or marked refused", None
    accepted = [i for i, (h, w) in enumerate(stimulus.blocks)
                if (h & 0x7F) < model.SLOTS and stimulus.slot_enable[h & 0x7F]]
    # accepted blocks, and refused headers with the retune flag
    sent = [(h, w, i not in accepted, i) for i, (h, w) in enumerate(stimulus.blocks)
            if i in accepted or h & 0x80]
    position = 0
    complete = 0
    forwarded_index = []
    for header, refused, words in blocks:
        while position < len(sent) and (sent[position][0], sent[position][2]) != (header, bool(refused)):
            position += 1
        if position == len(sent):
            return f"forwarded header {header:04x} (refused {refused}) not sent in this order", None
        if refused:
            position += 1
            continue
        expected = sent[position][1][:BLOCK_WORDS]
        if words != expected[:len(words)]:
            return f"block {header:04x}: forwarded words are not a prefix of the sent block", None
        if len(words) > BLOCK_WORDS:
            return f"block {header:04x}: more than 540 words forwarded", None
        complete += int(len(words) == len(expected))
        if len(words) == len(expected):
            forwarded_index.append(sent[position][3])
        position += 1
    clean = [i for i in stimulus.clean_headers() if i in accepted]
    missing = [i for i in clean if i not in forwarded_index]
    counts = {"complete": complete, "clean": len(clean), "clean_missing": len(missing),
              "sent": len(accepted), "forwarded": sum(1 for b in blocks if not b[1]),
              "overruns": events.count("fifo_overrun"), "short": events.count("short_block")}
    if need_overrun and "fifo_overrun" not in events:
        return "no FIFO overrun was flagged", counts
    if not need_overrun and "fifo_overrun" in events:
        return "unexpected FIFO overrun", counts
    return None, counts
