#!/usr/bin/env python3
# =============================================================================
# back_vectors.py  Back-end unit-test vectors from the reference model
# =============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import iboc_model as model

SYMBOLS = model.SYMBOLS
BANK_WORDS = 2048
BANKS = 5

LEVEL_POINTS = {
    model.MOD_QAM64: [-7168, -5120, -3072, -1024, 1024, 3072, 5120, 7168],
    model.MOD_QAM16: [-6144, -2048, 2048, 6144],
    model.MOD_QPSK: [-4096, 4096],
    model.MOD_BPSK: [-4096, 4096],
}

EDGE_VALUES = [-32768, -32767, -8192, -7168, -6145, -6144, -6143, -4097, -4096, -4095,
               -2049, -2048, -2047, -1, 0, 1, 2047, 2048, 2049, 4095, 4096, 4097,
               6143, 6144, 6145, 7168, 8192, 32766, 32767]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value & ((1 << (4 * digits)) - 1)))


def u16(value):
    return value & 0xFFFF


# -----------------------------------------------------------------------------
# Stimulus pieces
# -----------------------------------------------------------------------------

def random_bin(rng, style):
    if style == "full":
        scale = 1 << 23
    elif style == "mixed":
        scale = 1 << rng.choice([8, 12, 14, 15, 16, 17, 20, 23])
    else:
        scale = 1 << 15
    low = max(-scale, -(1 << 23))
    high = min(scale, (1 << 23) - 1)
    return (rng.randint(low, high), rng.randint(low, high))


def random_bins(rng, style):
    bins = [random_bin(rng, style) for _ in range(256)]
    if style == "edge":
        # pair extremes that reach the 16-bit saturation exactly
        for k in range(256):
            corner = rng.choice([-(1 << 23), (1 << 23) - 1, 0, 65533, 65534, 65535, -65536, -65537, 32767, -32769])
            bins[k] = (corner, rng.choice([-(1 << 23), (1 << 23) - 1, corner, min(-corner, (1 << 23) - 1)]))
    return bins


def bins_word(value):
    return model.fft_ws_word(value)


def symbol_values(rng, style):
    values = []
    for index in range(SYMBOLS):
        modulation = model.MODULATIONS[index]
        if style == "full":
            values.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
        elif style == "edge":
            values.append((rng.choice(EDGE_VALUES), rng.choice(EDGE_VALUES)))
        else:
            points = LEVEL_POINTS[modulation]
            noise = 300 if style == "clean" else 1500
            re = rng.choice(points) + rng.randint(-noise, noise)
            im = rng.choice(points) + rng.randint(-noise, noise)
            if modulation == model.MOD_BPSK:
                im = rng.randint(-noise, noise)
            values.append((re, im))
    return values


def entries_from_words(words):
    entries = []
    for index in range(SYMBOLS):
        word = words[index >> 1]
        half = (word >> (32 * (index & 1))) & 0xFFFFFFFF
        entries.append((model.to_signed(half, 12), model.to_signed(half >> 12, 12), (half >> 24) & 0xFF))
    return entries


def random_memory(rng):
    return [[rng.getrandbits(64) for _ in range(BANK_WORDS)] for _ in range(BANKS)]


def slot_words(memory, slot):
    bank, base = model.eq_location(slot, 0)
    return memory[bank][base:base + 57]


def run_equalizer(memory, slot, fresh, values, locked=1):
    words = slot_words(memory, slot)
    entries = entries_from_words(words)
    count = words[56] & 0xFF
    outputs, weights, updated, used_count, new_count = model.equalize(entries, values, fresh, count,
                                                                      bool(locked))
    bank, base = model.eq_location(slot, 0)
    for offset, word in enumerate(model.eq_words(updated, new_count)):
        memory[bank][base + offset] = word
    return outputs, weights, used_count


# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------

def make_comb(rng, path):
    styles = ["small", "mixed", "full", "edge", "mixed", "small", "mixed", "full", "mixed", "small"]
    bins_out = []
    jobs_out = []
    expect_out = []
    for number, style in enumerate(styles):
        bins = random_bins(rng, style)
        slot = rng.randrange(120)
        fresh = rng.randrange(2)
        locked = number % 3 != 1
        jobs_out.append((locked << 8) | (fresh << 7) | slot)
        bins_out.extend(bins_word(b) for b in bins)
        for re, im in model.combine(bins):
            expect_out.append((u16(re) << 16) | u16(im))
    write_hex(os.path.join(path, "bins.hex"), bins_out, 12)
    write_hex(os.path.join(path, "jobs.hex"), jobs_out, 3)
    write_hex(os.path.join(path, "expect.hex"), expect_out, 8)
    return len(styles)


# Unlocked jobs write their entries back as read
EQ_UNLOCKED_JOBS = (2, 5, 11, 12, 20)


def eq_job_plan():
    # slot, fresh, style: one slot in a row, slots 7, 12, 2 and 17 share bank 2
    return [
        (7, 1, "clean"), (7, 0, "clean"), (7, 0, "noisy"), (12, 0, "full"),
        (12, 0, "noisy"), (2, 1, "edge"), (17, 0, "clean"), (7, 0, "clean"),
        (2, 0, "noisy"), (119, 0, "full"), (119, 0, "clean"), (0, 1, "noisy"),
        (0, 0, "noisy"), (64, 1, "full"), (64, 0, "edge"), (118, 1, "clean"),
        (117, 0, "clean"), (116, 0, "edge"), (115, 0, "clean"), (12, 1, "clean"),
        (12, 0, "noisy"), (12, 0, "clean"),
    ]


def make_eq(rng, path):
    memory = random_memory(rng)
    initial = [word for bank in memory for word in bank]
    jobs_out = []
    symbols_out = []
    expect_out = []
    counts_out = []
    for number, (slot, fresh, style) in enumerate(eq_job_plan()):
        values = symbol_values(rng, style)
        locked = int(number not in EQ_UNLOCKED_JOBS)
        outputs, weights, used_count = run_equalizer(memory, slot, fresh, values, locked)
        jobs_out.append((locked << 8) | (fresh << 7) | slot)
        counts_out.append(used_count)
        symbols_out.extend((u16(re) << 16) | u16(im) for re, im in values)
        expect_out.extend((u16(z[0]) << 24) | (u16(z[1]) << 8) | nw for z, nw in zip(outputs, weights))
    final = [word for bank in memory for word in bank]
    write_hex(os.path.join(path, "init.hex"), initial, 16)
    write_hex(os.path.join(path, "final.hex"), final, 16)
    write_hex(os.path.join(path, "jobs.hex"), jobs_out, 3)
    write_hex(os.path.join(path, "symbols.hex"), symbols_out, 8)
    write_hex(os.path.join(path, "expect.hex"), expect_out, 10)
    write_hex(os.path.join(path, "counts.hex"), counts_out, 2)
    return len(jobs_out)


def make_demap(rng, path):
    jobs = 24
    jobs_out = []
    inputs_out = []
    expect_out = []
    weight_edges = [0, 1, 2, 3, 4, 7, 8, 15, 16, 17, 31, 32, 255]
    for number in range(jobs):
        slot = rng.randrange(120)
        count = rng.randrange(256)
        jobs_out.append((slot << 8) | count)
        outputs = []
        weights = []
        for index in range(SYMBOLS):
            if number % 3 == 0:
                z = (rng.choice(EDGE_VALUES + [-32768]), rng.choice(EDGE_VALUES))
                nw = rng.choice(weight_edges)
            elif number % 3 == 1:
                z = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                nw = rng.randrange(256)
            else:
                z = (rng.randint(-9000, 9000), rng.randint(-9000, 9000))
                nw = rng.randrange(40)
            outputs.append(z)
            weights.append(nw)
            inputs_out.append((u16(z[0]) << 24) | (u16(z[1]) << 8) | nw)
        bits = model.demap(outputs, weights)
        assert len(bits) == model.SOFT_BITS
        expect_out.extend(b & 0xFF for b in bits)
    write_hex(os.path.join(path, "jobs.hex"), jobs_out, 4)
    write_hex(os.path.join(path, "inputs.hex"), inputs_out, 10)
    write_hex(os.path.join(path, "expect.hex"), expect_out, 2)
    return jobs


def make_sb(rng, path):
    jobs = 8
    jobs_out = []
    bytes_out = []
    for number in range(jobs):
        slot = rng.randrange(120) if number else 119
        count = rng.randrange(256) if number else 255
        jobs_out.append((slot << 8) | count)
        bytes_out.extend(rng.randrange(256) for _ in range(model.SOFT_BITS))
    write_hex(os.path.join(path, "jobs.hex"), jobs_out, 4)
    write_hex(os.path.join(path, "bytes.hex"), bytes_out, 2)
    return jobs


def make_chain(rng, path):
    plan = [(5, 1, 1, "small"), (5, 0, 1, "small"), (10, 1, 0, "mixed"), (5, 0, 1, "small"),
            (10, 0, 1, "small"), (99, 1, 1, "full"), (99, 0, 0, "small"), (5, 0, 1, "mixed"),
            (0, 1, 1, "small"), (0, 0, 1, "small")]
    memory = random_memory(rng)
    initial = [word for bank in memory for word in bank]
    bins_out = []
    jobs_out = []
    expect_out = []
    for slot, fresh, locked, style in plan:
        bins = random_bins(rng, style)
        values = model.combine(bins)
        outputs, weights, used_count = run_equalizer(memory, slot, fresh, values, locked)
        bits = model.demap(outputs, weights)
        job = [slot & 0x7F, used_count] + [b & 0xFF for b in bits]
        assert len(job) == model.JOB_BYTES
        bins_out.extend(bins_word(b) for b in bins)
        jobs_out.append((locked << 8) | (fresh << 7) | slot)
        expect_out.extend(job)
    final = [word for bank in memory for word in bank]
    write_hex(os.path.join(path, "init.hex"), initial, 16)
    write_hex(os.path.join(path, "final.hex"), final, 16)
    write_hex(os.path.join(path, "bins.hex"), bins_out, 12)
    write_hex(os.path.join(path, "jobs.hex"), jobs_out, 3)
    write_hex(os.path.join(path, "expect.hex"), expect_out, 2)
    return len(plan)


TESTS = {"comb": make_comb, "eq": make_eq, "demap": make_demap, "sb": make_sb, "chain": make_chain}


def main():
    parser = argparse.ArgumentParser(description="back-end unit-test vectors")
    parser.add_argument("--test", required=True, choices=sorted(TESTS))
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    rng = random.Random(arguments.seed)
    jobs = TESTS[arguments.test](rng, arguments.output)
    with open(os.path.join(arguments.output, "count.txt"), "w") as handle:
        handle.write("%d\n" % jobs)


if __name__ == "__main__":
    main()
