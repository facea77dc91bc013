#!/usr/bin/env python3
# ==============================================================================
# handoff_layout.py -- hand-off GDS and LEF read back in KLayout
# ==============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--expect", required=True, help="figures from handoff_write.tcl")
parser.add_argument("--gds")
parser.add_argument("--lef")
parser.add_argument("--sealed", action="store_true")
args = parser.parse_args()

# Figures of the database
top_name = None
die = None
ports = set()
masters = {}
with open(args.expect) as expect:
    for line in expect:
        words = line.split()
        if not words:
            continue
        if words[0] == "top":
            top_name = words[1]
        elif words[0] == "die":
            die = db.DBox(*(float(value) for value in words[1:5]))
        elif words[0] == "port":
            ports.add(words[1])
        elif words[0] == "master":
            masters[words[1]] = int(words[2])
        else:
            sys.exit(f"READBACK FAIL: unparsed line in {args.expect}: {line.strip()}")
if top_name is None or die is None or not ports or not masters:
    sys.exit(f"READBACK FAIL: {args.expect} lacks the top, die, ports or masters")


def read_top(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"READBACK FAIL: {path} does not read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        sys.exit(f"READBACK FAIL: {path} has top cells {tops}, expected {top_name}")
    top = layout.top_cell()
    if top.is_empty() or top.dbbox() != die:
        sys.exit(f"READBACK FAIL: {path} spans {top.dbbox()}, the die is {die}")
    return layout, top


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# Every master of the database must be there with shapes. The fill is drawn
# on datatype 22, inside the block's fill cell or in the chip's top.
if args.gds:
    layout, top = read_top(args.gds)
    missing = []
    for master in masters:
        cell = layout.cell(master)
        if cell is None or cell.bbox().empty():
            missing.append(master)
    if missing:
        sys.exit(f"READBACK FAIL: {args.gds} lacks the cells or shapes of {sorted(missing)[:5]}")

    fill = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == 22:
            fill += sum(1 for _ in top.begin_shapes_rec(index).each())
    if fill == 0:
        sys.exit(f"READBACK FAIL: {args.gds} holds no fill shapes")
    summary = f"{layout.cells()} cells, {len(masters)} masters, {fill} fill shapes"

    if args.sealed:
        seal = top.shapes(layout.layer(39, 0)).size()
        if seal == 0:
            sys.exit(f"READBACK FAIL: {args.gds} has no seal ring (EdgeSeal 39/0) in {top_name}")
        summary += f", {seal} seal ring shapes"
    print(f"READBACK PASS: {args.gds}: {top_name} {top.dbbox()}, {summary}")

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

# The abstract's outline is the block's die, and its pin labels its ports
if args.lef:
    layout, top = read_top(args.lef)
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.add(shape.text_string)
    if labels != ports:
        sys.exit(f"READBACK FAIL: {args.lef} pins differ from the ports: "
                 f"missing {sorted(ports - labels)[:5]}, extra {sorted(labels - ports)[:5]}")
    print(f"READBACK PASS: {args.lef}: {top_name} {top.dbbox()}, {len(labels)} pins")
