#!/usr/bin/env python3
"""Count the markers in the KLayout reports (.lyrdb) of a DRC run folder.

Prints each rule with markers and a verdict line; exits 1 on any counted
marker, on a report that does not parse, or when a report is missing.
Markers of Pad.fR (reported per metal, Pad.fR_M2 to Pad.fR_TM2), which
the kit's bond pad breaks against its own I/O cell, are listed and not
counted, as signoff's drc check does for the kit's pads.

With --kit-gds (the GDS of the kit's I/O cells and bond pad, as the chip
merged them), markers that the deck reports inside one of those cells, in
the cell's own layout and not against the design's shapes, are listed and
not counted, as signoff's drc takes the kit's pads as black boxes whose
spacing and shorts to the design are checked.

With --outline (written by chip_drc_band.py), markers that lie wholly in
the block's interior, deeper than its counted band, or touch one of its
black boxes, count only for rules of the layers kept over the whole block;
the others are listed as left to the block's own drc.

    count_markers.py [--main] [--table NAME]... [--kit-gds FILE]... [--outline FILE] RUN_DIR
"""

import argparse
import collections
import json
import os
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

NOT_COUNTED = {"Pad.fR"}

# Rules of TopMetal1, TopVia2 and TopMetal2, whose shapes the band run keeps
# over the whole block (Pin.g and Pin.h are the TopMetal pin rules)
OVER_CORE_RULE = re.compile(r"TM1|TM2|TV2|topmetal1|topmetal2|topvia2|^Pin\.[gh]$", re.IGNORECASE)

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")

parser = argparse.ArgumentParser()
parser.add_argument("run_dir")
parser.add_argument("--main", action="store_true", help="every table of the kit's main deck ran")
parser.add_argument("--table", action="append", default=[], help="another deck that ran (density, sg13g2_maximal)")
parser.add_argument("--outline", help="block outline and bands from chip_drc_band.py")
parser.add_argument("--kit-gds", action="append", default=[], help="GDS of the kit's pad cells")
args = parser.parse_args()


def fail(message):
    print(f"FAIL chip DRC: {message}")
    sys.exit(1)


run_dir = pathlib.Path(args.run_dir)
reports = sorted(run_dir.rglob("*.lyrdb"))
if not reports:
    fail(f"no report in {run_dir}")

# ------------------------------------------------------------------------------
# Every table that the runner started has finished
# ------------------------------------------------------------------------------

# run_drc.py logs an exception of a table and goes on, and merges the
# tables' reports into one, so each table is followed in its own log. Its
# ERROR lines also announce plain markers, so only exceptions stop here.
for log in run_dir.glob("drc_run_*.log"):
    crashed = re.findall(r"(\S+) generated an exception", log.read_text())
    if crashed:
        fail(f"{', '.join(crashed)} stopped with an exception, see {log}")

# The main tables are listed as run_drc.py lists them
expected = set(args.table)
if args.main:
    deck = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
    sys.path.insert(0, str(deck))
    try:
        import run_drc
        switches = {name: "false" for name in ("no_feol", "no_beol", "no_forbidden", "no_offgrid", "no_angle", "no_pin")}
        main_tables = set(run_drc.get_list_of_tables(str(deck), switches))
        expected |= main_tables
    except (ImportError, OSError, KeyError) as error:
        fail(f"the kit's tables cannot be listed from {deck}: {error}")
if not expected:
    fail("no table expected (--main or --table)")

finished = set()
for log in run_dir.glob("*.log"):
    if log.name.startswith("drc_run_"):
        continue
    match = re.search(r"KLayout DRC run for (?:tables '(\S+)'|(density) table|maximum ruleSet) completed in",
                      log.read_text())
    if match:
        finished.add(match.group(1) or match.group(2) or "sg13g2_maximal")
# With one worker the runner takes every main table in one run, "main"
if args.main and "main" in finished:
    finished = (finished - {"main"}) | main_tables
if expected - finished:
    fail(f"{', '.join(sorted(expected - finished))} did not finish in {run_dir}")
if finished - expected:
    fail(f"{', '.join(sorted(finished - expected))} ran in {run_dir}, where it was not expected")

# ------------------------------------------------------------------------------
# The kit's pad cells
# ------------------------------------------------------------------------------

kit_cells = set()
for path in args.kit_gds:
    try:
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(path)
    except (ImportError, RuntimeError, OSError) as error:
        fail(f"the kit's cells cannot be read from {path}: {error}")
    names = {cell.name for cell in layout.each_cell()}
    if not names:
        fail(f"{path} holds no cell")
    kit_cells |= names

# ------------------------------------------------------------------------------
# Block outline
# ------------------------------------------------------------------------------

outline = None
if args.outline:
    try:
        outline = json.loads(pathlib.Path(args.outline).read_text())
        block = outline["block"]
        origin_x, origin_y = outline["origin_um"]
        left, bottom, right, top = outline["outline_um"]
        depth = outline["count_um"]
        black_boxes = outline["black_boxes_um"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{args.outline} cannot be read: {error}")


def left_to_block_marker(cell, values, top_cell):
    """True when the marker lies wholly in the block's interior, or touches
    one of its black boxes, where the band layout holds no shapes."""
    if outline is None or cell not in (top_cell, block):
        return False
    points = []
    for value in values:
        text = value.text or ""
        if text.startswith(("polygon:", "box:", "edge:", "edge-pair:", "path:")):
            numbers = [float(number) for number in NUMBER.findall(text.split(":", 1)[1])]
            points += list(zip(numbers[0::2], numbers[1::2]))
    if not points:
        return False
    # The band cell reports in the block's own coordinates, so top-cell
    # markers are moved into them
    if cell == top_cell:
        points = [(x - origin_x, y - origin_y) for x, y in points]
    if all(left + depth < x < right - depth and bottom + depth < y < top - depth for x, y in points):
        return True
    return any(x0 - 1 <= x <= x1 + 1 and y0 - 1 <= y <= y1 + 1
               for x, y in points for x0, y0, x1, y1 in black_boxes)


# ------------------------------------------------------------------------------
# Markers by rule
# ------------------------------------------------------------------------------

counts = collections.Counter()
left_to_block = collections.Counter()
in_kit_cells = collections.Counter()
for report in reports:
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"{report} does not parse: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    top_cell = root.findtext("top-cell") or ""
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        rule = category or "(no rule)"
        values = item.find("values")
        cell = (item.findtext("cell") or "").strip()
        # A cell variant is reported as NAME:VARIANT
        if cell.split(":")[0] in kit_cells:
            in_kit_cells[(rule, cell.split(":")[0])] += 1
        elif (not OVER_CORE_RULE.search(rule) and values is not None
                and left_to_block_marker(cell, values.findall("value"), top_cell)):
            left_to_block[rule] += 1
        else:
            counts[rule] += 1

counted = {rule: n for rule, n in counts.items() if rule.split("_")[0] not in NOT_COUNTED}
for rule, n in sorted(counts.items()):
    note = " (not counted)" if rule not in counted else ""
    print(f"     {rule}: {n}{note}")
for (rule, cell), n in sorted(in_kit_cells.items()):
    print(f"     {rule}: {n} inside the kit's cell {cell} (not counted)")
for rule, n in sorted(left_to_block.items()):
    print(f"     {rule}: {n} inside {outline['block']}, left to its own drc")
summary = f"{sum(counted.values())} markers in {len(counted)} rules, {len(expected)} tables"
if outline is not None:
    summary += f", {outline['block']} cut to its {outline['keep_um']:g} um band"
if counted:
    fail(summary)
print(f"PASS chip DRC: {summary}")
