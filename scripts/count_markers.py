#!/usr/bin/env python3
"""Count the markers in the KLayout reports (.lyrdb) of a DRC run folder.

Prints each rule with markers and a verdict line; exits 1 on any counted
marker, on a report that does not parse, or when a report is missing.
Markers of Pad.fR, which the kit's bond pad breaks against its own I/O
cell, are listed and not counted, as signoff's drc check does for the kit's
pads.

    count_markers.py [--density 0|1] RUN_DIR
"""

import argparse
import collections
import pathlib
import sys
import xml.etree.ElementTree as ElementTree

NOT_COUNTED = {"Pad.fR"}

parser = argparse.ArgumentParser()
parser.add_argument("run_dir")
parser.add_argument("--density", default="1", help="1 if the density rules ran")
args = parser.parse_args()

reports = sorted(pathlib.Path(args.run_dir).rglob("*.lyrdb"))
if not reports:
    print(f"FAIL chip DRC: no report in {args.run_dir}")
    sys.exit(1)
if args.density == "1" and not any("density" in report.name for report in reports):
    print(f"FAIL chip DRC: no density report in {args.run_dir}")
    sys.exit(1)

counts = collections.Counter()
for report in reports:
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        print(f"FAIL chip DRC: {report} does not parse: {error}")
        sys.exit(1)
    items = root.find("items")
    if items is None:
        print(f"FAIL chip DRC: {report} has no items section")
        sys.exit(1)
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        counts[category or "(no rule)"] += 1

counted = {rule: n for rule, n in counts.items() if rule not in NOT_COUNTED}
for rule, n in sorted(counts.items()):
    note = " (not counted)" if rule in NOT_COUNTED else ""
    print(f"     {rule}: {n}{note}")
density = "with density" if args.density == "1" else "density left out"
summary = (f"{sum(counted.values())} markers in {len(counted)} rules, {len(reports)} reports, {density}")
if counted:
    print(f"FAIL chip DRC: {summary}")
    sys.exit(1)
print(f"PASS chip DRC: {summary}")
