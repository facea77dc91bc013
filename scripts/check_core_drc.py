#!/usr/bin/env python3
# ==============================================================================
# check_core_drc.py -- the core's own drc verdict, for the chip's DRC
# ==============================================================================

import argparse
import hashlib
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="signoff's report.json of the core")
parser.add_argument("--gds", required=True, help="core GDS placed in the chip")
parser.add_argument("--density-log", help="log of the density deck's run on the whole chip")
args = parser.parse_args()


def fail(message):
    print(f"FAIL core DRC: {message}")
    sys.exit(1)


report_path = pathlib.Path(args.report)
if not report_path.is_file():
    fail(f"{report_path} does not exist")
try:
    report = json.loads(report_path.read_text())
    drc = report["checks"]["drc"]
    status = drc["status"]
    items = drc["items"]
    inputs = report["inputs"]
except (ValueError, KeyError, TypeError) as error:
    fail(f"{report_path} has no drc check ({error})")

# ------------------------------------------------------------------------------
# Same GDS
# ------------------------------------------------------------------------------

gds = pathlib.Path(args.gds)
if not gds.is_file():
    fail(f"{gds} does not exist")
digest = hashlib.sha256(gds.read_bytes()).hexdigest()
judged = [name for name, value in inputs.items() if name.endswith(".gds")]
if not judged:
    fail(f"{report_path} names no GDS among its inputs")
if not any(inputs[name] == digest for name in judged):
    fail(f"{gds} is not the GDS that {report_path} judged ({', '.join(judged)})")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# A pending density rule of the block is judged again on the whole chip by
# the chip's density run, so it is accepted here when that run's log shows
# the rule executed; every other failing item fails.
density_rules = set()
if args.density_log:
    try:
        text = pathlib.Path(args.density_log).read_text()
    except OSError as error:
        fail(f"{args.density_log} cannot be read: {error}")
    if "KLayout DRC run for density table completed in" not in text:
        fail(f"the density run of {args.density_log} did not finish")
    density_rules = set(re.findall(r"Executing rule (\S+)", text))

failing = [item for item in items if item.get("status") not in ("pass", "n/a")]
deferred = [item for item in failing
            if item.get("pending") and item["name"].startswith("rule/")
            and item["name"][len("rule/"):] in density_rules]
for item in failing:
    note = " (density, judged on the chip)" if item in deferred else ""
    print(f"     core {item['name']}: {item.get('status')}{note}")
if status not in ("pass", "open"):
    fail(f"signoff's drc of the core says {status}")
if len(deferred) != len(failing):
    fail(f"{len(failing) - len(deferred)} items of the core's drc fail outside the chip's density run")
print(f"PASS core DRC: signoff's drc {status} on {gds.name} (sha256 {digest[:12]}), "
      f"{len(deferred)} density items left to the chip's density run")
