#!/usr/bin/env python3
# =============================================================================
# run_path.py  Builds and runs the receive path test at the full bus rate
# =============================================================================

import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "cr")
SRAM_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

sys.path.insert(0, HERE)
import path_stream  # noqa: E402

SOURCES = [os.path.join(HERE, "tb_path.sv")] + [
    os.path.join(ROOT, "rtl", name) for name in
    ("iboc_rst.v", "iboc_sync.v", "iboc_async_fifo.v", "iboc_fe_rx.v", "iboc_cr.v",
     "iboc_cr_loop.v", "iboc_cr_sine.v", "iboc_sram_256x64.v", "iboc_ofs_tx.v")] + [
    os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
    os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]

# (name, seed, blocks, with rejected, short and long blocks, with resets)
CASES = [("path_clean", 31, 40, False, False), ("path_mixed", 32, 60, True, False),
         ("path_phase", 33, 40, True, False), ("path_resets", 34, 60, True, True),
         ("path_resets_more", 35, 60, False, True)]


def sections(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    return ([l for l in lines if l[0] in "CDPUB"], [l for l in lines if l[0] == "O"],
            [l for l in lines if l[0] == "E"])


def check_resets(scenario, output_path):
    """Replay the order of headers, commits and resets that carrier recovery saw."""
    reference = scenario.replay(output_path)
    want = [l for l in reference.expected if l[0] in "CDPUB"]
    have, offsets, events = sections(output_path)
    if want != have:
        index = next((i for i, (x, y) in enumerate(zip(want, have)) if x != y),
                     min(len(want), len(have)))
        return (f"stream line {index}: expected {want[index] if index < len(want) else '<end>'}, "
                f"got {have[index] if index < len(have) else '<end>'}")
    # reports that carrier recovery offered while the write end was live
    with open(output_path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    sent = [l.replace("P", "O", 1) for i, l in enumerate(lines)
            if l[0] == "P" and (i + 1 == len(lines) or lines[i + 1] != "L")]
    position = 0
    for line in offsets:
        while position < len(sent) and sent[position] != line:
            position += 1
        if position == len(sent):
            return f"offset report {line} was never sent by carrier recovery"
        position += 1
    # A report whose slot stays marked outstanding must reach the pins,
    # unless a later reset clears the mark.
    mark_kept = True
    commit_kept = True
    for index, line in enumerate(lines):
        if line == "M":
            mark_kept = False
        elif line[0] == "C":
            commit_kept = mark_kept
            mark_kept = True
        elif line[0] == "P" and commit_kept:
            rest = lines[index + 1:]
            if rest[:1] == ["L"]:
                return f"report {line[2:]} marked outstanding but dropped"
            if "R marks" not in rest and line.replace("P", "O", 1) not in rest:
                return f"report {line[2:]} marked outstanding but never sent"
    resets = sum(1 for r in scenario.records if r.startswith("R"))
    if len(offsets) < len(sent) - resets:
        return f"only {len(offsets)} of {len(sent)} reports reached the pins"
    if "E fifo_overrun" in events:
        return "FIFO overrun"
    commits = sum(1 for l in want if l[0] == "C")
    if commits < len(scenario.tagged) // 3:
        return f"only {commits} commits"
    return None


def main():
    os.makedirs(BUILD, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "+define+FUNCTIONAL", "--top-module", "tb_path",
               "--Mdir", os.path.join(BUILD, "obj_path"), "-o", "tb_path"] + SOURCES
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    binary = os.path.join(BUILD, "obj_path", "tb_path")
    passed = failed = 0
    for name, seed, blocks, extras, resets in CASES:
        rng = random.Random(seed)
        scenario = path_stream.PathScenario(seed, blocks, extras, resets)
        stimulus_path = os.path.join(BUILD, f"{name}.stimulus")
        expected_path = os.path.join(BUILD, f"{name}.expected")
        output_path = os.path.join(BUILD, f"{name}.output")
        scenario.write(stimulus_path, expected_path)
        enable = sum(1 << s for s, on in enumerate(scenario.slot_enable) if on)
        period_ps = 40000 + rng.randrange(-200, 201)
        result = subprocess.run([binary, "+verilator+rand+reset+2", f"+stimulus={stimulus_path}", f"+output={output_path}",
                                 f"+fe_period_ps={period_ps}",
                                 f"+fe_phase_ps={rng.randrange(40000)}",
                                 f"+slot_en={enable:030x}"], capture_output=True, text=True)
        log = result.stdout + result.stderr
        summary = [line for line in log.splitlines() if line.startswith("tb_path:")]
        problem = None
        if result.returncode != 0 or not summary:
            problem = "simulation did not finish"
        elif "ERROR" in log:
            problem = [line for line in log.splitlines() if "ERROR" in line][:3]
        elif resets:
            problem = check_resets(scenario, output_path)
        else:
            want = sections(expected_path)
            have = sections(output_path)
            for label, a, b in zip(("stream", "offset return", "events"), want, have):
                if a != b:
                    index = next((i for i, (x, y) in enumerate(zip(a, b)) if x != y),
                                 min(len(a), len(b)))
                    problem = (f"{label} line {index}: expected "
                               f"{a[index] if index < len(a) else '<end>'}, got "
                               f"{b[index] if index < len(b) else '<end>'}")
                    break
        if resets:
            scenario.reference = scenario.replay(output_path)
        chip = scenario.chip_reports() if not resets else None
        mine = [(slot, path_stream.model.to_unsigned(value, 16))
                for slot, value in scenario.reference.reports]
        if problem is None and chip is not None and chip != mine:
            problem = "the stream reference and the model's chip disagree on the reports"
        commits = sum(1 for line in scenario.reference.expected if line[0] == "C")
        detail = (f"{summary[0][len('tb_path: '):] if summary else ''}, commits {commits}, "
                  f"reports {len(mine)}, fe period {period_ps} ps")
        if problem is None:
            passed += 1
            print(f"PASS {name}: {detail}")
        else:
            failed += 1
            print(f"FAIL {name}: {problem}\n     {detail}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
