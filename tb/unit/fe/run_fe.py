#!/usr/bin/env python3
# =============================================================================
# run_fe.py  Builds and runs the front-end receive unit tests
# =============================================================================

import argparse
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "fe")

sys.path.insert(0, HERE)
import fe_stream  # noqa: E402

SOURCES = [
    os.path.join(HERE, "tb_fe_rx.sv"),
    os.path.join(ROOT, "rtl", "iboc_fe_rx.v"),
    os.path.join(ROOT, "rtl", "iboc_async_fifo.v"),
    os.path.join(ROOT, "rtl", "iboc_sync.v"),
    os.path.join(ROOT, "rtl", "iboc_rst.v"),
]

# (name, profile, blocks, ready percent, stall every, stall length, check)
CASES = [
    ("framing_mixed", "mixed", 60, 70, 0, 0, "exact"),
    ("framing_full_rate", "full_rate", 12, 100, 0, 0, "exact"),
    ("framing_slow_reader", "full_rate", 12, 50, 0, 0, "exact"),
    ("overrun", "overrun", 30, 100, 15000, 400, "overrun"),
    ("resets", "resets", 40, 80, 0, 0, "resets"),
]
PHASES = 3


def build():
    os.makedirs(BUILD, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "tb_fe_rx",
               "--Mdir", os.path.join(BUILD, "obj"), "-o", "tb_fe_rx"] + SOURCES
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(BUILD, "obj", "tb_fe_rx")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", action="append")
    args = parser.parse_args()
    binary = build()
    passed = 0
    failed = 0
    for number, (name, profile, blocks, ready, stall_every, stall_length, check) in enumerate(CASES):
        if args.case and name not in args.case:
            continue
        for phase in range(PHASES):
            seed = 100 * number + phase
            rng = random.Random(seed)
            # 40 ns within 0.5%, so the edges walk through every relative phase
            period_ps = 40000 + rng.randrange(-200, 201)
            phase_ps = rng.randrange(0, 40000)
            stimulus = fe_stream.Stimulus(seed, blocks, profile)
            enable = sum(1 << s for s, on in enumerate(stimulus.slot_enable) if on)
            run = f"{name}_{phase}"
            stimulus_path = os.path.join(BUILD, f"{run}.stimulus")
            output_path = os.path.join(BUILD, f"{run}.output")
            stimulus.write(stimulus_path)
            result = subprocess.run([binary, "+verilator+rand+reset+2", f"+stimulus={stimulus_path}", f"+output={output_path}",
                                     f"+ready={ready}", f"+stall_every={stall_every}",
                                     f"+stall_length={stall_length}", f"+fe_period_ps={period_ps}",
                                     f"+fe_phase_ps={phase_ps}", f"+slot_en={enable:030x}"],
                                    capture_output=True, text=True)
            log = result.stdout + result.stderr
            summary = [line for line in log.splitlines() if line.startswith("tb_fe_rx:")]
            counts = None
            if result.returncode != 0 or not summary:
                problem = "simulation did not finish"
            elif "ERROR" in log:
                problem = [line for line in log.splitlines() if "ERROR" in line][:3]
            elif check == "exact":
                problem = fe_stream.check_exact(stimulus, output_path)
            else:
                problem, counts = fe_stream.check_prefixes(stimulus, output_path,
                                                           need_overrun=(check == "overrun"))
                if problem is None and check == "resets":
                    if counts["clean_missing"]:
                        problem = f"{counts['clean_missing']} blocks clear of every reset were lost"
                    if counts["short"]:
                        problem = "SHORT_BLOCK raised by a reset"
                if problem is None and check == "overrun":
                    stalls = 60000 // stall_every + 1
                    if counts["complete"] < counts["sent"] - 2 * stalls:
                        problem = f"only {counts['complete']} of {counts['sent']} blocks complete"
            detail = summary[0][len("tb_fe_rx: "):] if summary else ""
            if counts:
                detail += " " + " ".join(f"{k}={v}" for k, v in counts.items())
            if problem is None:
                passed += 1
                print(f"PASS {run} (fe period {period_ps} ps): {detail}")
            else:
                failed += 1
                print(f"FAIL {run} (fe period {period_ps} ps): {problem}\n     {detail}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
