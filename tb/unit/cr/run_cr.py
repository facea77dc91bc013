#!/usr/bin/env python3
# =============================================================================
# run_cr.py  Builds and runs the carrier-recovery unit tests
# =============================================================================

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "cr")
SRAM_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

sys.path.insert(0, HERE)
import cr_stream  # noqa: E402

SOURCES = [
    os.path.join(HERE, "tb_cr.sv"),
    os.path.join(ROOT, "rtl", "iboc_cr.v"),
    os.path.join(ROOT, "rtl", "iboc_cr_loop.v"),
    os.path.join(ROOT, "rtl", "iboc_cr_sine.v"),
    os.path.join(ROOT, "rtl", "iboc_sram_256x64.v"),
    os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
    os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
]

# (name, seed, blocks, profile, largest gap between words)
CASES = [
    ("clean_full_rate", 11, 40, "clean", 0),
    ("clean_gaps", 12, 30, "clean", 6),
    ("mixed_full_rate", 21, 120, "mixed", 0),
    ("mixed_gaps", 22, 80, "mixed", 3),
    ("mixed_long", 23, 200, "mixed", 1),
    ("saturation", 0, 0, "saturation", 0),
]


def build():
    os.makedirs(BUILD, exist_ok=True)
    for path in SOURCES:
        if not os.path.exists(path):
            sys.exit(f"run_cr: missing source {path}")
    command = ["verilator", "--binary", "--timing", "-j", "2", "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "+define+FUNCTIONAL", "--top-module", "tb_cr",
               "--Mdir", os.path.join(BUILD, "obj"), "-o", "tb_cr"] + SOURCES
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(BUILD, "obj", "tb_cr")


def compare(expected_path, output_path):
    with open(expected_path) as handle:
        expected = handle.read().split("\n")
    with open(output_path) as handle:
        got = handle.read().split("\n")
    for index in range(max(len(expected), len(got))):
        want = expected[index] if index < len(expected) else "<end>"
        have = got[index] if index < len(got) else "<end>"
        if want != have:
            return f"line {index + 1}: expected '{want}', got '{have}'"
    return None


def rtl_constant(text, name):
    start = text.index(f" {name} = ")
    value = text[start + len(name) + 4:text.index(";", start)].strip()
    return int(value.split("'d")[-1])


def check_constants():
    # The loop constants live in both the RTL and the model.
    with open(os.path.join(ROOT, "rtl", "iboc_cr_loop.v")) as handle:
        text = handle.read()
    model = cr_stream.model
    pairs = [("LOCK_LIMIT", model.LOCK_LIMIT), ("INTEGRAL_SHIFT", model.INTEGRAL_SHIFT),
             ("PROPORTIONAL_SHIFT", model.PROPORTIONAL_GAIN.bit_length() - 1)]
    for name, want in pairs:
        have = rtl_constant(text, name)
        if have != want:
            sys.exit(f"run_cr: RTL {name} is {have}, the model has {want}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", action="append")
    args = parser.parse_args()
    check_constants()
    binary = build()
    passed = 0
    failed = 0
    for name, seed, blocks, profile, gap in CASES:
        if args.case and name not in args.case:
            continue
        if profile == "saturation":
            scenario = cr_stream.SaturationScenario()
        else:
            scenario = cr_stream.Scenario(seed, blocks, profile=profile)
        stimulus_path = os.path.join(BUILD, f"{name}.stimulus")
        expected_path = os.path.join(BUILD, f"{name}.expected")
        output_path = os.path.join(BUILD, f"{name}.output")
        scenario.write(stimulus_path, expected_path)
        result = subprocess.run([binary, "+verilator+rand+reset+2", f"+stimulus={stimulus_path}", f"+output={output_path}",
                                 f"+gap={gap}", f"+seed={seed}"],
                                capture_output=True, text=True)
        log = result.stdout + result.stderr
        problem = None
        if result.returncode != 0 or "tb_cr:" not in log:
            problem = "simulation did not finish"
        elif "ERROR" in log or "FAIL" in log:
            problem = [line for line in log.splitlines() if "ERROR" in line][:3]
        else:
            problem = compare(expected_path, output_path)
        summary = " ".join(f"{k}={v}" for k, v in scenario.statistics.items())
        if problem is None:
            passed += 1
            print(f"PASS {name}: {summary}")
        else:
            failed += 1
            print(f"FAIL {name}: {problem}\n     {summary}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
