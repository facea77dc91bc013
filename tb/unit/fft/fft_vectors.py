#!/usr/bin/env python3
# =============================================================================
# fft_vectors.py  FFT unit-test jobs and expected bins from the model
# =============================================================================

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import iboc_model as model

SIZE = model.FFT_SIZE
FULL_HIGH = 32767
FULL_LOW = -32768

# Driver flags, bits 15:8 of a job word
WAIT_IDLE = 0x01
WRITE_GAPS = 0x02
COMMIT_WITH_LAST = 0x04
READ_GAPS = 0x08
HOLD = 0x10
OVERLAP = 0x20
RANDOM_ORDER = 0x40
RESET_DURING = 0x80


def clip16(value):
    return max(FULL_LOW, min(FULL_HIGH, value))


def full_scale(value):
    return FULL_HIGH if value > 0 else FULL_LOW


def zeros():
    return [(0, 0)] * SIZE


def impulse():
    return [(FULL_LOW, FULL_LOW)] + [(0, 0)] * (SIZE - 1)


def constant(value):
    return [(value, value)] * SIZE


def alternating():
    return [(FULL_HIGH, FULL_LOW) if m % 2 == 0 else (FULL_LOW, FULL_HIGH) for m in range(SIZE)]


# Each component at full scale with the sign of the bin's rotation, which
# maximizes both parts of that bin (the review's 10.7 M before halving).
def worst_case(k):
    samples = []
    for m in range(SIZE):
        angle = 2.0 * math.pi * k * m / SIZE
        samples.append((full_scale(math.cos(angle) + 1e-9), full_scale(math.sin(angle) + 1e-9)))
    return samples


def tone(k, amplitude, noise, generator):
    samples = []
    for m in range(SIZE):
        angle = 2.0 * math.pi * k * m / SIZE
        re = amplitude * math.cos(angle) + generator.gauss(0.0, noise)
        im = amplitude * math.sin(angle) + generator.gauss(0.0, noise)
        samples.append((clip16(round(re)), clip16(round(im))))
    return samples


def uniform(generator):
    return [(generator.randint(FULL_LOW, FULL_HIGH), generator.randint(FULL_LOW, FULL_HIGH)) for _ in range(SIZE)]


def job_list(count, generator):
    jobs = []

    # isolated jobs
    jobs.append((zeros(), WAIT_IDLE))
    jobs.append((impulse(), WAIT_IDLE))
    jobs.append((tone(57, 20000.0, 300.0, generator), WAIT_IDLE | RANDOM_ORDER))
    jobs.append((worst_case(37), WAIT_IDLE | COMMIT_WITH_LAST))

    # full-scale cases
    jobs.append((constant(FULL_LOW), 0))
    jobs.append((constant(FULL_HIGH), READ_GAPS))
    jobs.append((alternating(), RANDOM_ORDER))
    for k in (0, 1, 32, 128, 200):
        jobs.append((worst_case(k), RANDOM_ORDER))

    # random back to back, some frames held long or released late
    while len(jobs) < count - 3:
        flags = RANDOM_ORDER if generator.random() < 0.7 else 0
        if generator.random() < 0.3:
            flags |= WRITE_GAPS
        if generator.random() < 0.3:
            flags |= COMMIT_WITH_LAST
        if generator.random() < 0.3:
            flags |= READ_GAPS
        if generator.random() < 0.15:
            flags |= HOLD
        elif generator.random() < 0.25:
            flags |= OVERLAP
        if generator.random() < 0.2:
            samples = tone(generator.randint(0, SIZE - 1), generator.uniform(100.0, 30000.0), 200.0, generator)
        else:
            samples = uniform(generator)
        jobs.append((samples, flags))

    # reset in the middle of a job, then clean jobs
    jobs[-1] = (jobs[-1][0], jobs[-1][1] & ~OVERLAP)
    jobs.append((uniform(generator), WAIT_IDLE | RESET_DURING))
    jobs.append((uniform(generator), WAIT_IDLE | RANDOM_ORDER))
    jobs.append((worst_case(81), RANDOM_ORDER))

    # A job that waits for an idle FFT cannot follow a frame held until
    # the next one is taken.
    for (_, before), (_, after) in zip(jobs, jobs[1:]):
        if after & WAIT_IDLE and before & OVERLAP:
            raise ValueError("idle wait after an overlapped frame")
    return jobs


def in_range(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


# The FFT keeps 24 bits without saturation, so every stage of every job must
# stay inside them for the comparison to mean anything.
def expected_bins(samples):
    buffer = [samples[model.digitrev4(j)] for j in range(SIZE)]
    bins, stages = model.fft256(buffer, stages=True)
    for stage, values in enumerate(stages):
        for re, im in values:
            if not (in_range(re, 24) and in_range(im, 24)):
                raise ValueError(f"stage {stage} value ({re}, {im}) leaves 24 bits")
    return bins


def main():
    parser = argparse.ArgumentParser(description="Write FFT unit-test vectors.")
    parser.add_argument("--output", required=True)
    parser.add_argument("--jobs", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    os.makedirs(arguments.output, exist_ok=True)

    jobs = job_list(arguments.jobs, generator)
    job_words = [len(jobs)]
    sample_lines = []
    bin_lines = []
    for index, (samples, flags) in enumerate(jobs):
        slot = generator.randint(0, model.SLOTS - 1)
        fresh = generator.randint(0, 1)
        job_words.append((flags << 8) | (fresh << 7) | slot)
        for sample in samples:
            sample_lines.append(f"{model.fft_in_word(sample):08x}")
        for value in expected_bins(samples):
            bin_lines.append(f"{model.fft_ws_word(value):012x}")

    with open(os.path.join(arguments.output, "jobs.hex"), "w") as handle:
        handle.write("\n".join(f"{word:04x}" for word in job_words) + "\n")
    with open(os.path.join(arguments.output, "samples.hex"), "w") as handle:
        handle.write("\n".join(sample_lines) + "\n")
    with open(os.path.join(arguments.output, "bins.hex"), "w") as handle:
        handle.write("\n".join(bin_lines) + "\n")
    print(f"fft_vectors: {len(jobs)} jobs in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
