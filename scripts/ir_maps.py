#!/usr/bin/env python3
# ==============================================================================
# ir_maps.py -- static IR-drop maps from signoff's ir output
# ==============================================================================

import argparse
import csv
import os
import pathlib
import re
import sys
import tomllib

import numpy as np
import klayout.db as db
import klayout.lay as lay

# signoff measures at 1.0 times the workload's power; the specification's
# limit holds at 1.25 times. The static solution is linear in the cell
# currents, so every drop is scaled by this factor.
POWER_SCALE = 1.25

# IHP SG13G2 database unit (nm), in which signoff writes its feed points
DBU_PER_UM = 1000

RUNS = [
    ("iboc_core", "func",  "iboc_core"),
    ("iboc_core", "shift", "iboc_core_shift"),
    ("iboc_chip", "func",  "iboc_chip"),
    ("iboc_chip", "shift", "iboc_chip_shift"),
]
NETS = ["VDD", "VSS"]

# Map pixels across the level's extent, and how far each pixel spreads.
# A core pixel spans at least one VDD and one VSS followpin (7.56 um apart).
# The chip's points are sparse (fill cells in the ring gap, pad cells and
# the core block as a single point), so they are spread over their neighbours.
BINS = {"iboc_core": (320, 0), "iboc_chip": (240, 1)}

COLORMAP = [(0.00, 0x30123b), (0.15, 0x4686fb), (0.35, 0x1ae4b6), (0.55, 0xa2fc3c),
            (0.75, 0xfaba39), (0.90, 0xe4460a), (1.00, 0x7a0403)]

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"ir_maps: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_limit(limits_file):
    try:
        with open(limits_file, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"{limits_file}: no ir_drop_pct under [limits] ({error})")


def read_log(path):
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"{path}: {error}")
    figures = {}
    for key, label, unit in (("volts", "Supply voltage", "V"),
                             ("watts", "Total power", "W"),
                             ("worst", "Worstcase IR drop", "V")):
        match = re.search(label + r"\s*:\s*(\S+)\s*" + unit, text)
        if not match:
            fail(f"{path}: no '{label}' line")
        try:
            figures[key] = float(match.group(1))
        except ValueError:
            fail(f"{path}: unreadable figure '{match.group(1)}'")
    return figures


def read_voltages(path):
    names, points = [], []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            if next(reader, None) != VOLTAGE_HEADER:
                fail(f"{path}: header is not {','.join(VOLTAGE_HEADER)}")
            for row in reader:
                if len(row) != 6:
                    fail(f"{path}:{reader.line_num}: unparsed line {','.join(row)}")
                try:
                    points.append((float(row[3]), float(row[4]), float(row[5])))
                except ValueError:
                    fail(f"{path}:{reader.line_num}: unparsed line {','.join(row)}")
                names.append(row[0])
    except OSError as error:
        fail(f"{path}: {error}")
    if not points:
        fail(f"{path}: no pin voltages")
    points = np.array(points)
    if not np.isfinite(points).all():
        fail(f"{path}: a coordinate or voltage is not a finite number")
    return names, points


# Feed points that signoff used, as layer and box in um
def read_sources(path):
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"{path}: {error}")
    line = next((line for line in text.splitlines() if line.startswith("set ::so::sources ")), None)
    if line is None:
        fail(f"{path}: no feed points")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)
    if not boxes or len(boxes) != len(re.findall(r'\[list "[A-Za-z]', line)):
        fail(f"{path}: unparsed feed points")
    return [(layer, *(int(value) / DBU_PER_UM for value in box)) for layer, *box in boxes]


def load(run_dir, net, supply):
    ir_dir = run_dir / "ir"
    log = read_log(ir_dir / f"{net}.log")
    names, points = read_voltages(ir_dir / f"{net}.voltage.csv")
    sources = read_sources(ir_dir / f"{net}.tcl")

    drop = supply - points[:, 2] if log["volts"] > 0.0 else points[:, 2]
    worst = int(np.argmax(drop))

    # The pin file and the log must tell the same worst drop (the log rounds
    # to three digits)
    if abs(drop[worst] - log["worst"]) > 0.01 * log["worst"] + 1e-6:
        fail(f"{ir_dir}/{net}: worst pin drop {drop[worst] * 1e3:.3f} mV, "
             f"log {log['worst'] * 1e3:.3f} mV")
    return {"log": log, "x": points[:, 0], "y": points[:, 1], "drop": drop,
            "worst": worst, "worst_name": names[worst], "sources": sources,
            "supply": supply}


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

def nearest_feed_um(data):
    x, y = data["x"][data["worst"]], data["y"][data["worst"]]
    distances = []
    for _, x0, y0, x1, y1 in data["sources"]:
        dx = max(x0 - x, 0.0, x - x1)
        dy = max(y0 - y, 0.0, y - y1)
        distances.append(np.hypot(dx, dy))
    return min(distances)


def add_text(cell, layer, text, x, y, height):
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.size = height
    cell.shapes(layer).insert(label)


def color_image(values, mask, pixel_um, origin, top):
    height, width = values.shape
    image = lay.Image(width, height, [float(value) for value in values.ravel()])
    image.trans = db.DCplxTrans(pixel_um, 0, False, origin[0], origin[1])
    mapping = image.data_mapping
    mapping.clear_colormap()
    for value, color in COLORMAP:
        mapping.add_colormap_entry(value, color)
    image.data_mapping = mapping
    image.min_value = 0.0
    image.max_value = top
    if mask is not None:
        for row, column in zip(*np.nonzero(~mask)):
            image.set_mask(int(column), int(row), False)
    return image


def draw(data, level, mode, net, run, limit_pct, png, width_px):
    drop_mv = data["drop"] * POWER_SCALE * 1e3
    worst_mv = drop_mv[data["worst"]]
    worst_pct = worst_mv / (data["supply"] * 1e3) * 100.0

    # Extent: pins and feed points
    x_max = max(data["x"].max(), max(box[3] for box in data["sources"]))
    y_max = max(data["y"].max(), max(box[4] for box in data["sources"]))
    side = max(x_max, y_max)
    bins, spread = BINS[level]
    pixel_um = side / bins

    # Worst drop in each bin
    columns = np.minimum((data["x"] / pixel_um).astype(int), bins - 1)
    rows = np.minimum((data["y"] / pixel_um).astype(int), bins - 1)
    grid = np.full((bins + 2 * spread, bins + 2 * spread), -1.0)
    np.maximum.at(grid, (rows + spread, columns + spread), drop_mv)
    spread_grid = grid.copy()
    for row_shift in range(-spread, spread + 1):
        for column_shift in range(-spread, spread + 1):
            np.maximum(spread_grid, np.roll(grid, (row_shift, column_shift), axis=(0, 1)), out=spread_grid)
    grid = spread_grid[spread:spread + bins, spread:spread + bins]
    filled = grid >= 0.0

    layout = db.Layout()
    layout.dbu = 1.0 / DBU_PER_UM
    cell = layout.create_cell("IR_MAP")
    layers = {name: layout.layer(number, 0) for number, name in
              enumerate(["outline", "feed", "worst", "text"], start=1)}

    cell.shapes(layers["outline"]).insert(db.DBox(0, 0, side, side))
    for _, x0, y0, x1, y1 in data["sources"]:
        cell.shapes(layers["feed"]).insert(db.DBox(x0, y0, x1, y1))

    x, y = data["x"][data["worst"]], data["y"][data["worst"]]
    ring = side * 0.02
    cell.shapes(layers["worst"]).insert(db.DBox(x - ring, y - ring, x + ring, y + ring))

    # Titles and scale labels
    text_um = side * 0.026
    add_text(cell, layers["text"], f"{level} {mode} {net}  ({run})", 0, side + 3.2 * text_um, text_um)
    add_text(cell, layers["text"],
             f"worst {worst_mv:.3f} mV = {worst_pct:.3f}% at {POWER_SCALE} x "
             f"{data['log']['watts'] * 1e3:.1f} mW, limit {limit_pct * POWER_SCALE:.2f}%",
             0, side + 1.4 * text_um, text_um * 0.8)
    add_text(cell, layers["text"],
             f"worst pin {data['worst_name'][:28]} at {x:.0f}, {y:.0f} um", 0, -2.0 * text_um, text_um * 0.8)
    add_text(cell, layers["text"], "box: feed points   square: worst pin", 0, -3.6 * text_um, text_um * 0.8)

    bar_x = side * 1.05
    bar_width = side * 16 / 256
    for fraction in (0.0, 0.5, 1.0):
        add_text(cell, layers["text"], f"{worst_mv * fraction:.3f}", bar_x + bar_width * 1.3,
                 fraction * side - text_um * 0.4, text_um * 0.8)
    add_text(cell, layers["text"], "mV", bar_x + bar_width * 1.3, side + 1.4 * text_um, text_um * 0.8)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-point-mode", "false")
    view.clear_layers()
    styles = {"outline": (0x000000, 1, 1), "feed": (0x707070, 1, 1),
              "worst": (0xff00ff, 1, 3), "text": (0x000000, 0, 1)}
    for name, (color, pattern, line) in styles.items():
        properties = lay.LayerProperties()
        properties.source_layer = layout.get_info(layers[name]).layer
        properties.source_datatype = 0
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        properties.width = line
        view.insert_layer(view.end_layers(), properties)

    view.insert_image(color_image(grid, filled, pixel_um, (0.0, 0.0), worst_mv))
    scale = np.tile(np.linspace(0.0, worst_mv, 256)[:, None], (1, 16))
    view.insert_image(color_image(scale, None, side / 256, (bar_x, 0.0), worst_mv))
    view.max_hier()

    frame = db.DBox(-side * 0.03, -5.0 * text_um, side * 1.28, side + 5.0 * text_um)
    view.zoom_box(frame)
    view.save_image(str(png), width_px, round(width_px * frame.height() / frame.width()))
    return worst_mv, worst_pct


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="folder with one output folder per signoff run")
parser.add_argument("--run", required=True, help="run name for titles and the table, e.g. 'run 11'")
parser.add_argument("--out", required=True)
parser.add_argument("--limits", default="signoff")
parser.add_argument("--width", type=int, default=640)
parser.add_argument("--max-kb", type=int, default=200)
args = parser.parse_args()

if not args.run.strip():
    fail("no run name (--run)")

# Every input is read before the first picture is written
inputs = []
for level, mode, run_name in RUNS:
    limit_pct = read_limit(pathlib.Path(args.limits) / f"{level}.limits.toml")
    run_dir = pathlib.Path(args.signoff) / run_name
    supply = read_log(run_dir / "ir" / "VDD.log")["volts"]
    if supply <= 0.0:
        fail(f"{run_dir}/ir/VDD.log: supply voltage {supply} V")
    for net in NETS:
        inputs.append((level, mode, net, limit_pct, load(run_dir, net, supply)))

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
results = []
for level, mode, net, limit_pct, data in inputs:
    png = out / f"{level}_{mode}_{net.lower()}.png"
    worst_mv, worst_pct = draw(data, level, mode, net, args.run, limit_pct, png, args.width)
    size_kb = os.path.getsize(png) / 1024
    if size_kb > args.max_kb:
        fail(f"{png} is {size_kb:.0f} kB, over {args.max_kb} kB")
    x, y = data["x"][data["worst"]], data["y"][data["worst"]]
    share = worst_pct / (limit_pct * POWER_SCALE) * 100.0
    print(f"ir_maps: {level:<9} {mode:<5} {net}  {worst_mv:6.3f} mV  {worst_pct:.3f}%  "
          f"limit {limit_pct * POWER_SCALE:.2f}%  ({share:.0f}% of it)  at {x:.1f}, {y:.1f} um "
          f"({data['worst_name']}), nearest feed {nearest_feed_um(data):.1f} um  {png}")
    results.append({"level": level, "mode": mode, "net": net, "power": f"{data['log']['watts'] * 1e3:.1f}",
                    "measured_mv": data["drop"][data["worst"]] * 1e3, "worst_mv": worst_mv,
                    "worst_pct": worst_pct, "limit_pct": limit_pct * POWER_SCALE,
                    "place": f"{x:.0f}, {y:.0f}"})

# Both levels in series, per mode and rail. The worst pins of the two levels
# lie at different places, so the sum is an upper bound.
for mode in ("func", "shift"):
    for net in NETS:
        levels = [result for result in results if result["mode"] == mode and result["net"] == net]
        if len(levels) != 2:
            fail(f"{mode} {net}: {len(levels)} levels, expected 2")
        total = {"level": "sum", "mode": mode, "net": net, "power": "", "place": ""}
        for key in ("measured_mv", "worst_mv", "worst_pct", "limit_pct"):
            total[key] = sum(result[key] for result in levels)
        results.append(total)

# Table for the documents
header = ["Level", "Mode", "Rail", "Power (mW)", "1.0x (mV)", "1.25x (mV)",
          "1.25x (%)", "Limit (%)", "Used (%)", "Worst pin (um)", "Run"]
table = [[result["level"], result["mode"], result["net"], result["power"],
          f"{result['measured_mv']:.3f}", f"{result['worst_mv']:.3f}", f"{result['worst_pct']:.3f}",
          f"{result['limit_pct']:.2f}", f"{result['worst_pct'] / result['limit_pct'] * 100.0:.0f}",
          result["place"], args.run] for result in results]
widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
rule = " ".join("=" * width for width in widths)
lines = [f".. Generated by scripts/ir_maps.py (make ir-maps) from the signoff output of {args.run}",
         "", rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in table]
lines.append(rule)
(out / "worst_drop.rst").write_text("\n".join(lines) + "\n")
print(f"ir_maps: wrote {len(inputs)} maps and {out / 'worst_drop.rst'}")
