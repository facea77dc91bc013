#!/usr/bin/env python3
# =============================================================================
# run_ofs.py  Builds and runs the offset return unit test
# =============================================================================

import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "fe")
SOURCES = [os.path.join(HERE, "tb_ofs_tx.sv")] + [
    os.path.join(ROOT, "rtl", name)
    for name in ("iboc_ofs_tx.v", "iboc_async_fifo.v", "iboc_sync.v", "iboc_rst.v")]


def main():
    os.makedirs(BUILD, exist_ok=True)
    subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint",
                    "-Wno-style", "--top-module", "tb_ofs_tx",
                    "--Mdir", os.path.join(BUILD, "obj_ofs"), "-o", "tb_ofs_tx"] + SOURCES,
                   check=True, stdout=subprocess.DEVNULL)
    binary = os.path.join(BUILD, "obj_ofs", "tb_ofs_tx")
    passed = failed = 0
    for seed in range(1, 5):
        rng = random.Random(seed)
        period_ps = 40000 + rng.randrange(-200, 201)
        result = subprocess.run([binary, "+verilator+rand+reset+2", f"+seed={seed}", f"+fe_period_ps={period_ps}",
                                 f"+fe_phase_ps={rng.randrange(40000)}"],
                                capture_output=True, text=True)
        log = result.stdout + result.stderr
        summary = [line for line in log.splitlines() if line.startswith("tb_ofs_tx:")]
        ok = result.returncode == 0 and summary and "ERROR" not in log
        if ok and " 0 received" in summary[0]:
            ok = False
        label = f"ofs_seed{seed} (fe period {period_ps} ps)"
        if ok:
            passed += 1
            print(f"PASS {label}: {summary[0][len('tb_ofs_tx: '):]}")
        else:
            failed += 1
            errors = [line for line in log.splitlines() if "ERROR" in line][:3]
            print(f"FAIL {label}: {errors or summary or 'simulation did not finish'}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
