# ==============================================================================
# chip_fill.py -- seal ring and fill merged into the chip GDS
# ==============================================================================

import argparse
import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--seal", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"chip_fill: no cell {args.top} in {args.gds}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# ------------------------------------------------------------------------------
# Seal ring
# ------------------------------------------------------------------------------

# The kit's seal ring comes as a cell of its own; its shapes go into the
# top cell, because sign-off allows extra shapes there and no cell above
# or beside the design's own.
seal_layout = db.Layout()
seal_layout.read(args.seal)
seal_top = seal_layout.top_cell()
seal_top.flatten(True)
for index in seal_layout.layer_indexes():
    info = seal_layout.get_info(index)
    shapes = seal_top.shapes(index)
    if shapes.is_empty():
        continue
    top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)

edge_seal = db.Region(top.shapes(layout.layer(39, 0)))
if edge_seal.is_empty():
    raise SystemExit("chip_fill: the seal ring has no EdgeSeal shapes")
inside_seal = edge_seal.merged().holes().sized(-um(2.0))
if inside_seal.is_empty():
    raise SystemExit("chip_fill: the seal ring encloses nothing")

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Cell outlines, with and without the core block. Device fill never lies
# over a cell, and metal fill only over the block where it leaves that
# layer free.
cells = db.Region()
cells_but_block = db.Region()
for instance in top.each_inst():
    box = db.Region(instance.bbox())
    cells.insert(box)
    if instance.cell.name != args.block:
        cells_but_block.insert(box)
cells.merge()
cells_but_block.merge()
block_cell = layout.cell(args.block)
if block_cell is None:
    raise SystemExit(f"chip_fill: no cell {args.block} in {args.gds}")


def drawn(layer, hierarchy=False):
    """Every datatype of a GDS layer but fill, in the top cell or below it."""
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer or info.datatype == 22:
            continue
        if hierarchy:
            region.insert(db.Region(top.begin_shapes_rec(index)))
        else:
            region.insert(top.shapes(index))
    return region.merged()


# ------------------------------------------------------------------------------
# Fill in tiles
# ------------------------------------------------------------------------------

def fill(name, area, pitch_x, pitch_y, shapes):
    """Tiles of pitch_x by pitch_y, each holding shapes (layer, box in um), laid
    into area wherever a whole tile fits; the shapes land in the top cell."""
    pattern = layout.create_cell(f"FILL_{name}")
    for layer, (x0, y0, x1, y1) in shapes:
        pattern.shapes(layout.layer(layer, 22)).insert(db.Box(um(x0), um(y0), um(x1), um(y1)))
    holder = layout.create_cell(f"FILL_{name}_TILES")
    tile = db.Box(0, 0, um(pitch_x), um(pitch_y))
    holder.fill_region(area, pattern.cell_index(), tile, db.Point(0, 0))
    # Flattening with pruning also removes the pattern cell
    holder.flatten(True)
    count = 0
    for layer, _ in shapes:
        index = layout.layer(layer, 22)
        count += holder.shapes(index).size()
        top.shapes(index).insert(holder.shapes(index))
    layout.delete_cell(holder.cell_index())
    print(f"chip_fill: {name} {count} shapes")


# Activ with GatPoly, 1.1 um apart inside a tile and across tiles. The
# Activ square is the widest that the rules allow (5 um), 1.2 um from the
# next tile's: with the 3.4 um squares of the kit's fill pattern the chip's
# global Activ density was 33.6%, under its 35% minimum, since the core
# block takes no device fill at this level.
keep_device = (drawn(1).sized(um(0.42)) + (drawn(5) + drawn(6) + drawn(14)).sized(um(1.1))
               + drawn(31).sized(um(1.1)) + drawn(26).sized(um(1.1)) + cells.sized(um(1.5)))
fill("ActGatP", inside_seal - keep_device, 6.2, 8.0,
     [(1, (0.6, 0.6, 5.6, 5.6)), (5, (0.6, 6.7, 5.6, 7.5))])

# Metal1 to Metal5: 3.5 um squares, 1.5 um apart. Metal2 takes 4.4 um
# squares, 0.6 um apart and 1.0 um from the chip's own wires: the chip's
# global Metal2 was 31.3% in run 21, under its 35% minimum (M2.j), and
# outside the block only the ring, the gap around the block and the seal
# ring's margin are free of cells.
for layer, name in ((8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")):
    if layer == 10:
        keep = drawn(layer).sized(um(1.0)) + cells.sized(um(1.5))
        fill(name, inside_seal - keep, 5.0, 5.0, [(layer, (0.3, 0.3, 4.7, 4.7))])
        continue
    keep = drawn(layer).sized(um(1.5)) + cells.sized(um(1.5))
    fill(name, inside_seal - keep, 5.0, 5.0, [(layer, (0.75, 0.75, 4.25, 4.25))])

# TopMetal1 outside the block; TopMetal2 over it too, where the block draws
# nothing
keep = drawn(126).sized(um(3.05)) + cells.sized(um(3.05))
fill("TopMetal1", inside_seal - keep, 8.05, 13.05, [(126, (1.525, 1.525, 6.525, 11.525))])
# The block's shapes are taken where the chip places it, not in the
# block's own coordinates.
block_top_metal2 = db.Region()
for instance in top.each_inst():
    if instance.cell.name != args.block:
        continue
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == 134:
            shapes = db.Region(block_cell.begin_shapes_rec(index))
            block_top_metal2.insert(shapes.transformed(instance.cplx_trans))
if block_top_metal2.is_empty():
    raise SystemExit(f"chip_fill: {args.block} has no TopMetal2 where the chip places it")
keep = (drawn(134) + block_top_metal2).sized(um(3.05)) + cells_but_block.sized(um(3.05))
fill("TopMetal2", inside_seal - keep, 8.05, 13.05, [(134, (1.525, 1.525, 6.525, 11.525))])

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.out, options)
print(f"chip_fill: {args.out} written")
