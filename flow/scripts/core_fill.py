# ==============================================================================
# core_fill.py -- device and metal fill of the iboc_core GDS
# ==============================================================================

import argparse
import fnmatch
import sys
import time

import numpy
import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--macros", default="RM_IHPSG13_*")
parser.add_argument("--report")
parser.add_argument("--open", action="append", default=[], metavar="LAYER",
                    help="a layer whose miss is a listed open item and does not fail the run")
# The chip's TopMetal2 straps over the block (flow/straps.mk), in um
parser.add_argument("--strap-lane", type=float, required=True,
                    help="centre of the lowest strap lane above the block's lower edge")
parser.add_argument("--strap-pitch", type=float, required=True, help="pitch at which each net repeats")
parser.add_argument("--strap-width", type=float, required=True)
args = parser.parse_args()
STRAP_LANE, STRAP_PITCH, STRAP_WIDTH = args.strap_lane, args.strap_pitch, args.strap_width
if STRAP_WIDTH <= 0 or STRAP_PITCH <= 2 * STRAP_WIDTH:
    raise SystemExit(f"core_fill: straps {STRAP_WIDTH} um wide at a {STRAP_PITCH} um pitch leave no room between them")

start = time.time()
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"core_fill: no cell {args.top} in {args.gds}")
dbu = layout.dbu
die = top.bbox()
if die.empty():
    raise SystemExit(f"core_fill: {args.top} is empty")


def um(value):
    return int(round(value / dbu))


FILL = 22

# ------------------------------------------------------------------------------
# Rules of the kit's density deck and filler tables
# ------------------------------------------------------------------------------

# layer: (name, global min, global max, window min, window max)
DENSITY = {
    1:   ("Activ",     0.35, 0.55, 0.25, 0.65),
    5:   ("GatPoly",   0.15, None, None, None),
    8:   ("Metal1",    0.35, 0.60, 0.25, 0.75),
    10:  ("Metal2",    0.35, 0.60, 0.25, 0.75),
    30:  ("Metal3",    0.35, 0.60, 0.25, 0.75),
    50:  ("Metal4",    0.35, 0.60, 0.25, 0.75),
    67:  ("Metal5",    0.35, 0.60, 0.25, 0.75),
    126: ("TopMetal1", 0.25, 0.70, None, None),
    134: ("TopMetal2", 0.25, 0.70, None, None),
}
WINDOW = 800.0
WINDOW_STEP = 400.0

unknown = set(args.open) - {entry[0] for entry in DENSITY.values()}
if unknown:
    raise SystemExit(f"core_fill: --open names no layer of the deck: {', '.join(sorted(unknown))}")

# The deck counts drawing, mask and filler, less slits. Fill keeps its
# spacing to pin shapes too.
COUNTED = (0, 20, FILL)
DRAWN = (0, 2, 20, FILL)
SLIT = 24
NOFILL = 23

# ------------------------------------------------------------------------------
# Cells, macros and the layers they carry
# ------------------------------------------------------------------------------

# Via cells and the flow's fill cell carry metal alone; every other
# instance is a cell that device fill keeps away from.
cells = db.Region()
macro_cells = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.endswith("_DEF_FILL"):
        continue
    cells.insert(instance.bbox())
    if fnmatch.fnmatch(name, args.macros):
        macro_cells.setdefault(instance.cell.cell_index(), []).append(instance)
cells.merge()
print(f"core_fill: {top.name} {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, "
      f"{sum(len(v) for v in macro_cells.values())} macros, read in {time.time() - start:.0f} s")


def layer_indexes(layer, datatypes):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == layer and layout.get_info(index).datatype in datatypes]


def shapes_outside_macros(layer, datatypes):
    """Flat shapes of the layer in the top cell and below it, macros left out."""
    region = db.Region()
    for index in layer_indexes(layer, datatypes):
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_cells(list(macro_cells))
        region.insert(iterator)
    return region


# The macros' own layers are taken from their masters once, hierarchically,
# and spread evenly over their outlines for the windows.
dss = db.DeepShapeStore()


def macro_layer(layer):
    """Merged area (um2) of the layer in each macro master."""
    result = {}
    for cell_index in macro_cells:
        master = layout.cell(cell_index)
        counted = [db.Region(master.begin_shapes_rec(index), dss) for index in layer_indexes(layer, COUNTED)]
        slits = [db.Region(master.begin_shapes_rec(index), dss) for index in layer_indexes(layer, (SLIT,))]
        area = 0.0
        if counted:
            region = counted[0]
            for other in counted[1:]:
                region = region + other
            for slit in slits:
                region = region - slit
            area = region.area() * dbu * dbu
        result[cell_index] = area
    return result


# ------------------------------------------------------------------------------
# Density on a raster
# ------------------------------------------------------------------------------

PIXEL = 2.0
columns = int(numpy.ceil(die.width() * dbu / PIXEL))
rows = int(numpy.ceil(die.height() * dbu / PIXEL))


def raster(region):
    values = region.rasterize(die.p1, db.Vector(um(PIXEL), um(PIXEL)), db.Vector(um(PIXEL), um(PIXEL)),
                              columns, rows)
    return numpy.array(values, dtype=numpy.float64) * dbu * dbu


def box_raster(box):
    """Fraction of each pixel that the box covers."""
    def cover(low, high, count, origin):
        edges = origin + numpy.arange(count + 1) * PIXEL
        return numpy.clip(numpy.minimum(edges[1:], high) - numpy.maximum(edges[:-1], low), 0.0, None) / PIXEL
    return numpy.outer(cover(box.bottom * dbu, box.top * dbu, rows, die.bottom * dbu),
                       cover(box.left * dbu, box.right * dbu, columns, die.left * dbu))


def macro_raster(areas):
    grid = numpy.zeros((rows, columns))
    for cell_index, instances in macro_cells.items():
        for instance in instances:
            box = instance.bbox()
            grid += box_raster(box) * PIXEL * PIXEL * areas[cell_index] / (box.area() * dbu * dbu)
    return grid


# Windows as the deck lays them: 800 um on a 400 um step from the lower
# left, and one more row and column flush with the top and right edges.
def window_starts(length):
    count = max(1 + int(numpy.floor((length - WINDOW) / WINDOW_STEP)), 1)
    starts = [i * WINDOW_STEP for i in range(count)]
    if length > WINDOW + (count - 1) * WINDOW_STEP:
        starts.append(length - WINDOW)
    return starts


def windows(grid):
    summed = numpy.zeros((rows + 1, columns + 1))
    summed[1:, 1:] = grid.cumsum(0).cumsum(1)
    width, height = die.width() * dbu, die.height() * dbu
    span = int(round(WINDOW / PIXEL))
    result = []
    for y in window_starts(height):
        for x in window_starts(width):
            i, j = int(round(y / PIXEL)), int(round(x / PIXEL))
            i1, j1 = min(i + span, rows), min(j + span, columns)
            area = summed[i1, j1] - summed[i, j1] - summed[i1, j] + summed[i, j]
            window_area = min(WINDOW, height) * min(WINDOW, width)
            result.append((area / window_area, x, y))
    return result


die_area = die.area() * dbu * dbu
summary = []


def macro_overlap(layer, drawn):
    """Top-level shapes that lie on a macro's own shapes, such as via pads on
    its supply pins, so that they count once."""
    overlap = db.Region()
    indexes = layer_indexes(layer, COUNTED)
    for cell_index, instances in macro_cells.items():
        for instance in instances:
            inside = drawn & db.Region(instance.bbox())
            if inside.is_empty() or not indexes:
                continue
            local = inside.transformed(instance.cplx_trans.inverted())
            iterator = db.RecursiveShapeIterator(layout, layout.cell(cell_index), indexes, local, False)
            own = db.Region(iterator)
            overlap += (local & own).transformed(instance.cplx_trans)
    return overlap


def measure(layer, drawn, fill, flow_fill=None):
    """Density of drawn with the input's fill (before) and with fill (after)."""
    name, global_min, global_max, window_min, window_max = DENSITY[layer]
    overlap = macro_overlap(layer, drawn)
    grid = raster(drawn) - raster(overlap)
    macro_areas = macro_layer(layer)
    grid += macro_raster(macro_areas)
    drawn_area = ((drawn.area() - overlap.area()) * dbu * dbu
                  + sum(macro_areas[c] * len(i) for c, i in macro_cells.items()))
    fill_area = fill.area() * dbu * dbu
    if flow_fill is None or flow_fill.is_empty():
        before = (drawn_area / die_area, min(windows(grid)))
    else:
        flow_fill.merge()
        before_area = drawn_area + flow_fill.area() * dbu * dbu
        before = (before_area / die_area, min(windows(grid + raster(flow_fill))))
    grid += raster(fill)
    after_windows = windows(grid)
    after = ((drawn_area + fill_area) / die_area, min(after_windows), max(after_windows))
    failed = []
    if global_min is not None and after[0] < global_min:
        failed.append(f"global under {global_min:.0%}")
    if global_max is not None and after[0] > global_max:
        failed.append(f"global over {global_max:.0%}")
    if window_min is not None and after[1][0] < window_min:
        failed.append(f"window under {window_min:.0%}")
    if window_max is not None and after[2][0] > window_max:
        failed.append(f"window over {window_max:.0%}")
    summary.append((name, before, after, window_min is not None, failed))


# ------------------------------------------------------------------------------
# Fill in tiles
# ------------------------------------------------------------------------------

FILLER_SPACE = 0.42


def space_errors(boxes, space):
    """Space check as the kit's filler rules run it: Euclidian, touching
    corners included."""
    region = boxes.dup()
    region.merged_semantics = True
    region.min_coherence = True
    return region.space_check(um(space), False, db.Metrics.Euclidian, 90)


def fill(layer, area, passes):
    """Boxes of the layer's filler datatype laid into area, in passes of
    (width, height, gap) from large to small; each pass fills what the ones
    before it left, gap away from their boxes. Each polygon of area gets
    its own grid. The boxes land in the top cell."""
    index = layout.layer(layer, FILL)
    placed = db.Region()
    dropped = 0
    for width, height, gap in passes:
        pattern = layout.create_cell("CORE_FILL_PATTERN")
        pattern.shapes(index).insert(db.Box(0, 0, um(width), um(height)))
        holder = layout.create_cell("CORE_FILL_TILES")
        free = area - placed.sized(um(gap)) if not placed.is_empty() else area
        holder.fill_region(free, pattern.cell_index(), pattern.bbox(),
                           db.Vector(um(width + gap), 0), db.Vector(0, um(height + gap)), None)
        # Flattening with pruning also removes the pattern cell
        holder.flatten(True)
        boxes = db.Region(holder.shapes(index))
        boxes.merged_semantics = False
        layout.delete_cell(holder.cell_index())

        # Neighbouring free polygons have grids of their own, so their boxes
        # can meet closer than the gap, often corner to corner. One box of
        # each such pair is dropped until the pass is clean.
        errors = space_errors(boxes, gap)
        while not errors.is_empty():
            markers = errors.first_edges().extended(0, 0, 1, 1, False)
            dropped += boxes.interacting(markers).count()
            boxes = boxes.not_interacting(markers)
            errors = space_errors(boxes, gap)
        placed.insert(boxes)
        top.shapes(index).insert(boxes)
    return placed, dropped


def top_shapes(layers):
    region = db.Region()
    for layer, datatypes in layers:
        for index in layer_indexes(layer, datatypes):
            region.insert(top.shapes(index))
    return region


die_region = db.Region(die)

# ------------------------------------------------------------------------------
# Activ
# ------------------------------------------------------------------------------

# Device fill never lies over a cell or macro, and only the halos, the
# channels without rows and the core's margin are free of them. Their
# outlines, 1.1 um wider, keep the deck's spacings to every device shape
# inside (AFil.c, AFil.d); top-level device shapes and the no-fill layers
# are kept out too.
step = time.time()
drawn = shapes_outside_macros(1, COUNTED)
drawn.merge()
keep_device = (cells.sized(um(1.1))
               + top_shapes([(1, (0, 2, 20))]).sized(um(0.42))
               + top_shapes([(5, (0, 2)), (6, (0,)), (26, (0,))]).sized(um(1.1))
               + top_shapes([(31, (0,)), (32, (0,))]).sized(um(1.0))
               + top_shapes([(46, (21,))]).sized(um(1.5))
               + top_shapes([(1, (NOFILL,))]))
placed, dropped = fill(1, die_region.sized(-um(1.0)) - keep_device, [(5.0, 5.0, 1.2), (2.0, 2.0, 0.6)])
print(f"core_fill: Activ {placed.count()} shapes in {time.time() - step:.0f} s")
measure(1, drawn, placed)

# GatPoly is over its minimum without fill, and the free area is left to
# Activ, which is not.
drawn = shapes_outside_macros(5, COUNTED)
drawn.merge()
measure(5, drawn, db.Region())

# ------------------------------------------------------------------------------
# Metal1 to Metal5
# ------------------------------------------------------------------------------

# The flow's own fill stays, because sign-off compares the GDS with the
# database, and new fill goes into the gaps it leaves. Metal1 is free only
# between the rails of the rows' fill cells (3.34 um), so its first bars
# are 2.0 um high, 0.6 um from the rails. Metal2 is packed tighter (0.45 um
# from other shapes and between boxes, in four passes from 4.5 x 5.0 um
# down to 1.0 um squares): the chip's global Metal2 minimum (M2.j, 35%)
# rests mostly on the block, and run 21's chip read 31.3% with the block at
# 36.6%.
METAL = {
    8:  (0.6, [(3.0, 2.0, 0.8), (1.2, 1.2, 0.6)]),
    10: (0.45, [(4.5, 5.0, 0.45), (2.0, 4.0, 0.45), (1.0, 2.0, 0.45), (1.0, 1.0, 0.45)]),
    30: (0.6, [(5.0, 2.0, 1.2), (2.0, 1.0, 0.6)]),
    50: (0.6, [(2.0, 5.0, 1.2), (1.0, 2.0, 0.6)]),
    67: (0.6, [(5.0, 2.0, 1.2), (2.0, 1.0, 0.6)]),
}
# The macros' outlines stay free on their own layers, whose obstructions
# cover them.
edge = die_region.sized(-um(1.0))
for layer, (space, passes) in METAL.items():
    step = time.time()
    flow_fill = shapes_outside_macros(layer, (FILL,))
    drawn = shapes_outside_macros(layer, (0, 20)) - shapes_outside_macros(layer, (SLIT,))
    drawn.merge()
    keep = (shapes_outside_macros(layer, DRAWN).sized(um(space))
            + top_shapes([(layer, (NOFILL,)), (160, (0,)), (26, (0,))]).sized(um(1.0)))
    for cell_index, instances in macro_cells.items():
        master = layout.cell(cell_index)
        if any(not master.bbox_per_layer(index).empty() for index in layer_indexes(layer, DRAWN)):
            for instance in instances:
                keep.insert(db.Region(instance.bbox()).sized(um(space)))
    placed, dropped = fill(layer, edge - keep, passes)

    # Whole filler layer against the kit's rule, the flow's fill included
    crowded = space_errors(placed + flow_fill, FILLER_SPACE).count()
    measure(layer, drawn, placed + flow_fill, flow_fill)
    if crowded:
        summary[-1][4].append(f"{crowded} filler spaces under {FILLER_SPACE} um")
    print(f"core_fill: {DENSITY[layer][0]} {placed.count()} shapes added to {flow_fill.count()}, "
          f"{dropped} dropped for spacing, in {time.time() - step:.0f} s")

# ------------------------------------------------------------------------------
# TopMetal1 and TopMetal2
# ------------------------------------------------------------------------------

# TopMetal1 is measured only: the supply straps and the flow's fill meet
# its global minimum.
drawn = shapes_outside_macros(126, COUNTED) - shapes_outside_macros(126, (SLIT,))
drawn.merge()
measure(126, drawn, db.Region())

# TopMetal2 is the chip's: its straps cross the block in lanes, one every
# half pitch (flow/straps.mk), and fill must keep 3 um from them (TM2Fil.c).
# The flow fills no TopMetal2; this fill leaves each lane free for the
# strap's width plus 3.5 um on each side. The lanes run on past the block's
# edges, where a strap may pass just outside it.
TM2_SPACE = 3.0
lane_pitch = STRAP_PITCH / 2.0
height = die.height() * dbu


def lane_bands(margin):
    bands = db.Region()
    half = STRAP_WIDTH / 2.0 + margin
    k = int(numpy.floor((-half - STRAP_LANE) / lane_pitch))
    while STRAP_LANE + k * lane_pitch - half < height:
        centre = STRAP_LANE + k * lane_pitch
        bands.insert(db.Box(die.left, die.bottom + um(centre - half), die.right, die.bottom + um(centre + half)))
        k += 1
    return bands


step = time.time()
all_top_metal2 = shapes_outside_macros(134, COUNTED + (2,))
strict_lanes = lane_bands(TM2_SPACE)
inside_lanes = all_top_metal2 & strict_lanes
if not inside_lanes.is_empty():
    raise SystemExit(f"core_fill: {inside_lanes.count()} TopMetal2 shapes of the input lie within "
                     f"{TM2_SPACE} um of the chip's strap lanes")
for cell_index in macro_cells:
    master = layout.cell(cell_index)
    if any(not master.bbox_per_layer(index).empty() for index in layer_indexes(134, DRAWN)):
        raise SystemExit(f"core_fill: macro {master.name} draws TopMetal2, which this fill does not expect")
drawn = shapes_outside_macros(134, COUNTED) - shapes_outside_macros(134, (SLIT,))
drawn.merge()
keep = (shapes_outside_macros(134, DRAWN).sized(um(TM2_SPACE))
        + top_shapes([(134, (NOFILL,)), (160, (0,)), (26, (0,))]).sized(um(1.0))
        + lane_bands(TM2_SPACE + 0.5))
placed, dropped = fill(134, edge - keep, [(10.0, 10.0, TM2_SPACE), (5.0, 5.0, TM2_SPACE)])
measure(134, drawn, placed)
in_lanes = placed & strict_lanes
if not in_lanes.is_empty():
    summary[-1][4].append(f"{in_lanes.count()} fill shapes within {TM2_SPACE} um of a strap lane")
print(f"core_fill: TopMetal2 {placed.count()} shapes in {strict_lanes.count()} lanes' gaps, "
      f"{dropped} dropped for spacing, in {time.time() - step:.0f} s")

# ------------------------------------------------------------------------------
# Output and summary
# ------------------------------------------------------------------------------

lines = [f"core_fill: {args.out}",
         f"{'layer':<10} {'global':>8} {'filled':>8}   {'worst window':>12} {'filled':>8} {'at (um)':>12}   verdict"]
status = 0
for name, before, after, windowed, failed in summary:
    window_before = f"{before[1][0]:.1%}" if windowed else "-"
    window_after = f"{after[1][0]:.1%}" if windowed else "-"
    place = f"{after[1][1]:.0f}, {after[1][2]:.0f}" if windowed else "-"
    verdict = "PASS"
    if failed:
        verdict = "FAIL " + ", ".join(failed)
        if name in args.open:
            verdict += " (open)"
        else:
            status = 1
    lines.append(f"{name:<10} {before[0]:>8.1%} {after[0]:>8.1%}   {window_before:>12} {window_after:>8} "
                 f"{place:>12}   {verdict}")
lines.append(f"core_fill: {WINDOW:.0f} um windows on a {PIXEL:.0f} um raster, macro layers spread over "
             f"their outlines; {time.time() - start:.0f} s")
print("\n".join(lines))

# A fill that misses a limit leaves no GDS behind
if status == 0:
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
if args.report:
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
sys.exit(status)
