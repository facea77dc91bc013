#!/usr/bin/env python3
# ==============================================================================
# chip_drc_band.py -- chip GDS with the core cut down to its edge band
# ==============================================================================

import argparse
import fnmatch
import hashlib
import json
import sys

import klayout.db as db

# GDS layers that the chip may draw over the core's interior, and that are
# therefore kept over the whole core: TopMetal1, TopVia2 and TopMetal2
OVER_CORE = {126, 133, 134}

# Boundary layers, which carry no rule of their own here
IGNORED = {(189, 4), (39, 4)}

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="iboc_chip")
parser.add_argument("--block", default="iboc_core")
parser.add_argument("--keep", type=float, default=40.0, help="band kept inside the block's outline (um)")
parser.add_argument("--count", type=float, default=20.0, help="band whose markers always count (um)")
parser.add_argument("--block-gds", help="the block's own GDS, which the placed cell must match")
parser.add_argument("--black-box", default="RM_IHPSG13_*", help="cells left out below OVER_CORE layers")
parser.add_argument("--io-cells", default="sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner",
                    help="cells left empty in --extra-out")
parser.add_argument("--out", required=True)
parser.add_argument("--extra-out", help="the same layout with the --io-cells empty, for the extra rules")
parser.add_argument("--outline", required=True, help="JSON file for count_markers.py")
args = parser.parse_args()


def fail(message):
    print(f"FAIL chip DRC: {message}")
    sys.exit(1)


layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
block = layout.cell(args.block)
if top is None or block is None:
    fail(f"{args.gds} has no cell {args.top} or {args.block}")
placements = [instance for instance in top.each_inst() if instance.cell_index == block.cell_index()]
if len(placements) != 1:
    fail(f"{args.block} is placed {len(placements)} times in {args.top}, expected once")
placement = placements[0]
placing = placement.cplx_trans
if placement.is_regular_array() or placing.is_mirror() or placing.angle != 0 or placing.mag != 1:
    fail(f"{args.block} is placed as an array, or rotated, mirrored or scaled")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# ------------------------------------------------------------------------------
# Placed block against its own GDS
# ------------------------------------------------------------------------------

# Every cell below the block, compared by name as sets of shapes per layer
# and of child placements. Sets, because the chip's GDS merge doubles the
# shapes of library cells that both levels use.
def census(source, cell):
    result = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        current = source.cell(index)
        digest = hashlib.sha256()
        for layer in sorted(source.layer_indexes(), key=lambda layer: str(source.get_info(layer))):
            shapes = current.shapes(layer)
            if shapes.is_empty():
                continue
            digest.update(str(source.get_info(layer)).encode())
            digest.update("\n".join(sorted({str(shape) for shape in shapes.each()})).encode())
        placements = {f"{instance.cell.name} {instance.cplx_trans} {instance.size()}" for instance in current.each_inst()}
        digest.update("\n".join(sorted(placements)).encode())
        result[current.name] = digest.hexdigest()
    return result


if args.block_gds:
    own = db.Layout()
    own.read(args.block_gds)
    own_block = own.cell(args.block)
    if own_block is None:
        fail(f"{args.block_gds} has no cell {args.block}")
    placed, expected = census(layout, block), census(own, own_block)
    differ = sorted(name for name in set(placed) | set(expected) if placed.get(name) != expected.get(name))
    if differ:
        fail(f"{len(differ)} cells of {args.block} in {args.gds} differ from {args.block_gds}: "
             f"{', '.join(differ[:5])}")
    print(f"chip DRC band: {args.block} matches {args.block_gds} in {len(placed)} cells")
    own = None

# ------------------------------------------------------------------------------
# Outline and bands, in the block's coordinates
# ------------------------------------------------------------------------------

outline = block.bbox()
keep_band = db.Region(outline) - db.Region(outline.enlarged(-um(args.keep), -um(args.keep)))
interior = outline.enlarged(-um(args.count), -um(args.count))

# ------------------------------------------------------------------------------
# What the chip draws over the core
# ------------------------------------------------------------------------------

# Everything of the chip but the block, deeper inside the outline than the
# counted band. A layer outside OVER_CORE there would go unchecked against
# the core's content, so it stops the run.
chip_interior = interior.transformed(placing)
over_core = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = db.RecursiveShapeIterator(layout, top, index, chip_interior, True)
    shapes.unselect_cells(args.block)
    count = sum(1 for _ in shapes)
    if count:
        over_core[(info.layer, info.datatype)] = count
for (layer, datatype), count in sorted(over_core.items()):
    print(f"chip over the core: {layer}/{datatype} {count} shapes")
stray = [f"{layer}/{datatype}" for layer, datatype in over_core
         if layer not in OVER_CORE and (layer, datatype) not in IGNORED]
if stray:
    fail(f"the chip draws {', '.join(stray)} over the core's interior, which the band run does not keep")

# ------------------------------------------------------------------------------
# Cut-down block
# ------------------------------------------------------------------------------

# Shapes are copied whole and flat: those that overlap the kept band, and
# on OVER_CORE layers all of them. Whole shapes leave no cut edges, so the
# only artefacts of the cut lie beyond the counted band. The kit's memory
# macros are black boxes, as in the core's own drc: their arrays would add
# some 80 million flat shapes in the band alone.
black_boxes = [instance.bbox() for instance in block.each_inst()
               if fnmatch.fnmatchcase(instance.cell.name, args.black_box)
               and not keep_band.interacting(db.Region(instance.bbox())).is_empty()]
band = layout.create_cell(f"{args.block}_BAND")
kept = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in OVER_CORE:
        shapes = block.begin_shapes_rec(index)
    else:
        shapes = db.RecursiveShapeIterator(layout, block, index, keep_band, True)
        shapes.unselect_cells(args.black_box)
    target = band.shapes(index)
    before = target.size()
    target.insert(shapes)
    kept += target.size() - before

placement.cell_index = band.cell_index()
layout.prune_cell(block.cell_index(), -1)
band.name = args.block
print(f"chip DRC band: {kept} shapes kept of {args.block}, {args.keep:g} um band, "
      f"layers {', '.join(str(layer) for layer in sorted(OVER_CORE))} over the whole block, "
      f"{len(black_boxes)} {args.black_box} instances in the band left as black boxes")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.out, options)

# The kit's I/O cells hold some 10 million contacts (the I/O fillers alone
# 5.5 million), which take the extra rules past 8 GB even in deep mode, so
# they are emptied for that deck alone.
if args.extra_out:
    patterns = args.io_cells.split()
    emptied = [cell for cell in layout.each_cell()
               if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in patterns)]
    for cell in emptied:
        layout.prune_subcells(cell.cell_index(), -1)
        cell.clear()
    if len(layout.top_cells()) != 1:
        fail(f"{args.extra_out} has {len(layout.top_cells())} top cells")
    layout.write(args.extra_out, options)
    print(f"chip DRC band: {len(emptied)} I/O cells emptied in {args.extra_out}")

origin = placing.disp
with open(args.outline, "w") as file:
    json.dump({"block": args.block,
               "origin_um": [origin.x * dbu, origin.y * dbu],
               "outline_um": [outline.left * dbu, outline.bottom * dbu, outline.right * dbu, outline.top * dbu],
               "black_boxes_um": [[box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu]
                                  for box in black_boxes],
               "count_um": args.count, "keep_um": args.keep,
               "over_core_layers": sorted(OVER_CORE)}, file, indent=1)
