# ==============================================================================
# check_floorplan.py -- placed iboc_core against the floorplan targets
# ==============================================================================

# Run in OpenROAD's Python with the flow's settings in the environment
# (make flow-ci does so), or by hand with each setting given:
#   openroad -python -exit tests/check_floorplan.py DB.odb [NAME=VALUE ...]

import os
import re
import sys

import odb

SETTINGS = ("CORE_UTIL_TARGET", "CELL_GROWTH", "IBOC_UTIL_TOLERANCE", "CHANNEL_WIDTH",
            "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IBOC_PIN_PITCH")
ROUTING_FLOOR = "Metal1"
ROUTING_CEILING = "TopMetal1"

results = []


def check(name, failures):
    results.append((name, failures))
    state = "PASS" if not failures else "FAIL"
    print(f"{state} {name}")
    for failure in failures:
        print(f"     {failure}")


def fatal(message):
    print(f"FAIL check_floorplan: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

arguments = [a for a in sys.argv[1:] if "=" not in a]
overrides = dict(a.split("=", 1) for a in sys.argv[1:] if "=" in a)
if not arguments and os.environ.get("IBOC_CHECK_ODB"):
    arguments = [os.environ["IBOC_CHECK_ODB"]]
if len(arguments) != 1:
    fatal("usage: check_floorplan.py DB.odb [NAME=VALUE ...], or IBOC_CHECK_ODB in the environment")
settings = {}
for key in SETTINGS:
    value = overrides.get(key, os.environ.get(key))
    if value is None:
        fatal(f"flow setting {key} is not set")
    settings[key] = value
if not os.path.isfile(arguments[0]):
    fatal(f"no database {arguments[0]}")

db = odb.dbDatabase.create()
db = odb.read_db(db, arguments[0])
if db is None or db.getChip() is None:
    fatal(f"{arguments[0]} holds no design")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


core = box_um(block.getCoreArea())
die = box_um(block.getDieArea())
core_x0, core_y0, core_x1, core_y1 = core
core_w = core_x1 - core_x0
core_h = core_y1 - core_y0
channel = float(settings["CHANNEL_WIDTH"])
near = 0.01

macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        name = inst.getName().replace("\\", "")
        macros[name] = {"box": box_um(inst.getBBox()), "orient": inst.getOrient(),
                        "master": inst.getMaster().getName(), "status": inst.getPlacementStatus()}


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def srams(pattern, words_bits):
    found = [n for n, m in macros.items() if re.search(pattern, n) and f"_{words_bits}_" in m["master"]]
    return sorted(found, key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])


# Pin-edge channel of a macro: the strip one channel deep in front of its pins
def pin_channel(macro):
    x0, y0, x1, y1 = macro["box"]
    if macro["orient"] == "MX":
        return (x0, y1, x1, y1 + channel)
    return (x0, y0 - channel, x1, y0)


# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Cells and macros over the core. The placed figure must leave room for the
# tree and repair (CELL_GROWTH); with that growth it must land on the target.
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    size = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macro_area += size
    elif not re.match(r"sg13g2_(fill|decap)", master.getName()):
        cell_area += size
target = float(settings["CORE_UTIL_TARGET"])
tolerance = float(settings["IBOC_UTIL_TOLERANCE"])
growth = float(settings["CELL_GROWTH"])
placed = 100.0 * (cell_area + macro_area) / (core_w * core_h)
projected = 100.0 * (cell_area * (1.0 + growth) + macro_area) / (core_w * core_h)
failures = []
if placed > target + tolerance:
    failures.append(f"placed utilization {placed:.1f}% leaves no room for growth (target {target}%)")
if abs(projected - target) > tolerance:
    failures.append(f"utilization with {growth:.0%} growth is {projected:.1f}%, target {target} +- {tolerance}%")
print(f"     cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_w:.1f} x {core_h:.1f} um, "
      f"placed {placed:.1f}%, projected {projected:.1f}%")
check("utilization", failures)

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

failures = []
if len(macros) != 13:
    failures.append(f"{len(macros)} macros, 13 expected")
for name, macro in macros.items():
    if macro["orient"] not in ("R0", "MX"):
        failures.append(f"{name} in {macro['orient']}, only R0 and MX are allowed")
    if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
        failures.append(f"{name} is {macro['status']}, not fixed")
    x0, y0, x1, y1 = macro["box"]
    if x0 < core_x0 - near or y0 < core_y0 - near or x1 > core_x1 + near or y1 > core_y1 + near:
        failures.append(f"{name} leaves the core")
names = list(macros)
for i, a in enumerate(names):
    for b in names[i + 1:]:
        if overlap(macros[a]["box"], macros[b]["box"]) > 0:
            failures.append(f"{a} overlaps {b}")
check("macro orientation and legality", failures)

banks = srams(r"u_eq_bank", "2048x64")
state = srams(r"u_cr_state", "256x64")
fft_in = srams(r"u_fft_in", "256x32")
fft_ws = srams(r"u_fft_ws", "256x48")
sb_buf = srams(r"u_sb_buf", "256x32")
failures = []
for group, found, count in (("u_eq_bank", banks, 5), ("u_cr_state", state, 1), ("u_fft_in", fft_in, 2),
                            ("u_fft_ws", fft_ws, 4), ("u_sb_buf", sb_buf, 1)):
    if len(found) != count:
        failures.append(f"{len(found)} instances of {group}, {count} expected")
if not failures:
    south = [macros[n] for n in banks[:3]]
    north = [macros[n] for n in banks[3:]]
    band_y0 = max(m["box"][3] for m in south)
    band_y1 = min(m["box"][1] for m in north)
    middle_x = (core_x0 + core_x1) / 2.0

    # South row: banks 0 to 2, pins up, flush with the south edge
    for name, macro in zip(banks[:3], south):
        if macro["orient"] != "MX" or abs(macro["box"][1] - core_y0) > near:
            failures.append(f"{name} is not MX flush with the south edge")
    if abs(south[0]["box"][0] - core_x0) > near or abs(south[2]["box"][2] - core_x1) > near:
        failures.append("the south row does not span the core from edge to edge")

    # North row east: banks 3 and 4, pins down, flush with the north edge
    for name, macro in zip(banks[3:], north):
        if macro["orient"] != "R0" or abs(macro["box"][3] - core_y1) > near:
            failures.append(f"{name} is not R0 flush with the north edge")
        if macro["box"][2] < middle_x:
            failures.append(f"{name} is not in the east half")
    if abs(north[1]["box"][2] - core_x1) > near:
        failures.append(f"{banks[4]} is not flush with the east edge")

    # Middle band: loop state and input buffers west, working set centred,
    # soft-bit buffer east
    for name in state + fft_in + fft_ws + sb_buf:
        box = macros[name]["box"]
        if box[1] < band_y0 + channel - near or box[3] > band_y1 - channel + near:
            failures.append(f"{name} is outside the middle band")
    for name in state + fft_in:
        if macros[name]["box"][2] > middle_x:
            failures.append(f"{name} is not in the west of the middle band")
    if abs(macros[state[0]]["box"][0] - core_x0) > near or abs(macros[fft_in[0]]["box"][0] - core_x0) > near:
        failures.append("u_cr_state and u_fft_in 0 are not flush with the west edge")
    for name in fft_ws:
        box = macros[name]["box"]
        if abs((box[0] + box[2]) / 2.0 - middle_x) > 0.05 * core_w:
            failures.append(f"{name} is not centred")
    stack = sorted(fft_ws, key=lambda n: macros[n]["box"][1])
    for lower, upper in (stack[0:2], stack[2:4]):
        if macros[lower]["orient"] != "MX" or macros[upper]["orient"] != "R0":
            failures.append(f"{lower} and {upper} are not a facing pair (MX under R0)")
        elif macros[upper]["box"][1] - macros[lower]["box"][3] < channel - near:
            failures.append(f"{lower} and {upper} face each other across less than {channel} um")
    if abs(macros[sb_buf[0]]["box"][2] - core_x1) > near:
        failures.append(f"{sb_buf[0]} is not flush with the east edge")
check("macro rows", failures)

# Pin-edge channels
failures = []
for name, macro in macros.items():
    strip = pin_channel(macro)
    if strip[1] < core_y0 - near or strip[3] > core_y1 + near:
        failures.append(f"{name} faces its pins out of the core")
    for other, neighbour in macros.items():
        if other != name and overlap(strip, neighbour["box"]) > 0:
            failures.append(f"{other} lies in the {channel} um pin channel of {name}")
check("pin-edge channels", failures)

# Read registers: every flop of an SRAM wrapper sits in its macro's channel
failures = []
registers = 0
wrappers = {}
for name, macro in macros.items():
    match = re.match(r"^(.*)[./]u_macro$", name)
    if not match:
        failures.append(f"{name} is not the u_macro of a wrapper")
        continue
    wrappers[match.group(1) + "."] = macro
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not master.isSequential():
        continue
    name = inst.getName().replace("\\", "")
    for prefix, macro in wrappers.items():
        if not name.startswith(prefix):
            continue
        registers += 1
        strip = pin_channel(macro)
        x, y = (um(v) for v in inst.getLocation())
        if not (strip[0] - channel / 2.0 <= x <= strip[2] + channel / 2.0 and strip[1] <= y <= strip[3]):
            failures.append(f"{name} at ({x:.1f}, {y:.1f}) is outside the pin channel of its SRAM")
print(f"     {registers} wrapper registers")
if registers == 0:
    failures.append("no wrapper registers found")
check("read registers in the pin channels", failures[:20])

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

hard = []
soft = []
for blockage in block.getBlockages():
    box = box_um(blockage.getBBox())
    (soft if blockage.isSoft() else hard).append(box)

# Slivers: rows narrower than one channel beside a macro are blocked hard
failures = []
gaps = []
for name, macro in macros.items():
    x0, y0, x1, y1 = macro["box"]
    gaps += [(f"{name} west", x0 - core_x0, (core_x0, y0, x0, y1)),
             (f"{name} east", core_x1 - x1, (x1, y0, core_x1, y1)),
             (f"{name} south", y0 - core_y0, (x0, core_y0, x1, y0)),
             (f"{name} north", core_y1 - y1, (x0, y1, x1, core_y1))]
    for other, neighbour in macros.items():
        bx0, by0, bx1, by1 = neighbour["box"]
        if other != name and bx0 >= x1 and min(y1, by1) > max(y0, by0):
            gaps.append((f"{name} to {other}", bx0 - x1, (x1, max(y0, by0), bx0, min(y1, by1))))
        if other != name and by0 >= y1 and min(x1, bx1) > max(x0, bx0):
            gaps.append((f"{name} to {other}", by0 - y1, (max(x0, bx0), y1, min(x1, bx1), by0)))
slivers = 0
for label, width, gap in gaps:
    if width <= near or width >= channel:
        continue
    if any(overlap(gap, other["box"]) > 0 for other in macros.values()):
        continue
    slivers += 1
    covered = sum(overlap(gap, box) for box in hard)
    if covered < 0.95 * area(gap):
        failures.append(f"sliver {label} ({width:.1f} um) is not blocked")
print(f"     {slivers} slivers, {len(hard)} hard and {len(soft)} soft blockages")
check("sliver blockages", failures)

# Channel mouths: each open end of a pin-edge channel has a soft blockage
failures = []
for name, macro in macros.items():
    strip = pin_channel(macro)
    for end_x in (strip[0], strip[2]):
        if abs(end_x - core_x0) <= near or abs(end_x - core_x1) <= near:
            continue
        mouth = (end_x - channel / 4.0, strip[1], end_x + channel / 4.0, strip[3])
        if not any(overlap(mouth, box) > 0 for box in soft):
            failures.append(f"mouth of the channel of {name} at x {end_x:.1f} has no soft blockage")
check("channel-mouth blockages", failures)

# No cell in a hard blockage
failures = []
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    x, y = inst.getLocation()
    x, y = um(x), um(y)
    for box in hard:
        if box[0] < x < box[2] and box[1] < y < box[3]:
            failures.append(f"{inst.getName()} is placed in a hard blockage")
            break
check("cells outside hard blockages", failures[:20])

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

SIDES = (
    ("west", r"^(fe_data\[\d+\]|fe_valid|fe_sob|fe_clk)$"),
    ("north", r"^(ofs_data\[\d+\]|ofs_valid|spi_\w+|rst_n|test_mode|scan_en|test_clk)$"),
    ("east", r"^(sb_data\[\d+\]|sb_valid|sb_last|sb_clk)$"),
    ("south", r"^clk_core$"),
)
layer_levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
failures = []
pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    bpins = bterm.getBPins()
    if not bpins or not bpins[0].getBoxes():
        failures.append(f"{name} is not placed")
        continue
    shape = bpins[0].getBoxes()[0]
    x = um((shape.xMin() + shape.xMax()) / 2.0)
    y = um((shape.yMin() + shape.yMax()) / 2.0)
    layer = shape.getTechLayer().getName()
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    pins[name] = (side, x, y)
    expected = [s for s, pattern in SIDES if re.match(pattern, name)]
    if not expected:
        failures.append(f"{name} belongs to no port group")
    elif side != expected[0]:
        failures.append(f"{name} is on the {side} side, {expected[0]} expected")
    if not layer_levels[ROUTING_FLOOR] <= layer_levels.get(layer, 99) <= layer_levels[ROUTING_CEILING]:
        failures.append(f"{name} is on {layer}")
if not failures:
    # West, north and east runs at the pad pitch, beside no SRAM on their edge
    # Pins snap to the routing tracks, so each may stand up to one track
    # (0.48 um) off its place in the run.
    pitch = float(settings["IBOC_PIN_PITCH"])
    for edge, axis in (("west", 2), ("north", 1), ("east", 2)):
        run = sorted(p[axis] for p in pins.values() if p[0] == edge)
        worst = max((abs(value - run[0] - round((value - run[0]) / pitch) * pitch) for value in run), default=0.0)
        if worst > 0.5:
            failures.append(f"{edge} pins stand up to {worst:.2f} um off an {pitch} um pitch")
    west_first = max((y for s, x, y in pins.values() if s == "west"), default=None)
    north_first = min((x for s, x, y in pins.values() if s == "north"), default=None)
    if west_first is None or abs(core_y1 - pitch / 2.0 - west_first) > 0.5:
        failures.append(f"the first west pin is not half a pitch below the core's north edge")
    if north_first is None or abs(core_x0 + 20.0 - north_first) > 0.5:
        failures.append(f"the first north pin is not 20 um east of the core's west edge")
    for name, (side, x, y) in pins.items():
        for other, macro in macros.items():
            mx0, my0, mx1, my1 = macro["box"]
            if side == "west" and mx0 - core_x0 < channel and my0 - channel < y < my1 + channel:
                failures.append(f"{name} lies beside {other} on the west edge")
            if side == "east" and core_x1 - mx1 < channel and my0 - channel < y < my1 + channel:
                failures.append(f"{name} lies beside {other} on the east edge")
            if side == "north" and core_y1 - my1 < channel and mx0 - channel / 6 < x < mx1 + channel / 6:
                failures.append(f"{name} lies beside {other} on the north edge")
    offsets = [x for n, (s, x, y) in pins.items() if n.startswith("ofs_")]
    others = [x for n, (s, x, y) in pins.items() if s == "north" and not n.startswith("ofs_")]
    if max(offsets) > min(others):
        failures.append("ofs_* pins do not come first from the west end of the north edge")
    soft_bits = sorted((y, n) for n, (s, x, y) in pins.items() if s == "east")
    if soft_bits[len(soft_bits) // 2][1] != "sb_clk":
        failures.append("sb_clk is not in the middle of the sb_* pins")
    clock_x = pins["clk_core"][1]
    south = [macros[n]["box"] for n in banks[:3]] if len(banks) == 5 else []
    if any(box[0] <= clock_x <= box[2] for box in south):
        failures.append("clk_core does not enter through a gap of the south row")
check("pin sides", failures)

# ------------------------------------------------------------------------------
# Routing layers and supply pins
# ------------------------------------------------------------------------------

failures = []
for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
    if settings[key] not in layer_levels:
        failures.append(f"{key} {settings[key]} is no routing layer")
if not failures:
    low = layer_levels[settings["MIN_ROUTING_LAYER"]]
    high = layer_levels[settings["MAX_ROUTING_LAYER"]]
    if low < layer_levels[ROUTING_FLOOR] or high != layer_levels[ROUTING_CEILING]:
        failures.append(f"signal layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, "
                        f"{ROUTING_FLOOR} to {ROUTING_CEILING} expected")
    if block.getMaxRoutingLayer() not in (0, high):
        failures.append(f"the database routes signals up to level {block.getMaxRoutingLayer()}")
check("routing layers", failures)

failures = []
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        failures.append(f"no net {net_name}")
        continue
    # Every strap must reach both die edges as a pin
    straps = set()
    south_ends = set()
    north_ends = set()
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if shape.getTechLayer().getName() != ROUTING_CEILING:
                    failures.append(f"{net_name} has a pin on {shape.getTechLayer().getName()}")
                    continue
                straps.add(shape.xMin())
                if abs(um(shape.yMin()) - die[1]) <= near:
                    south_ends.add(shape.xMin())
                if abs(um(shape.yMax()) - die[3]) <= near:
                    north_ends.add(shape.xMin())
    if not straps or straps != south_ends or straps != north_ends:
        failures.append(f"{net_name}: {len(straps)} {ROUTING_CEILING} straps as pins, {len(south_ends)} reach "
                        f"the south edge and {len(north_ends)} the north edge")
    print(f"     {net_name}: {len(straps)} {ROUTING_CEILING} straps, pins at both edges")
    over = {name: 0 for name in macros}
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            if layer not in ("Metal1", "Metal5", ROUTING_CEILING):
                failures.append(f"{net_name} has grid on {layer}")
                break
            if layer == "Metal5":
                for name, macro in macros.items():
                    if overlap(box_um(shape), macro["box"]) > 0:
                        over[name] += 1
    for name, straps in over.items():
        if straps == 0:
            failures.append(f"no {net_name} Metal5 strap crosses {name}")
check("supply grid and pins", failures[:20])

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

CHAIN_COUNT = 8
GROUP_COUNT = 4
BAND_TOLERANCE = 0.15
COUNTER = re.compile(r"^u_tcu\.phase\[[01]\]")
SYNC_STAGE = re.compile(r"^(.+\.u_sync_[a-z_]+)\.stage([12])(\[\d+\])?\$")
PASS_CELL = re.compile(r"^sg13g2_(buf|dlygate)")


def clean(name):
    return name.replace("\\", "")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# The net that a pin really sees, behind any buffers or delay cells
def source_net(net):
    for _ in range(100):
        source = driver(net)
        if source is None or not PASS_CELL.match(source.getInst().getMaster().getName()):
            return net
        net = source.getInst().findITerm("A").getNet()
        if net is None:
            return None
    return None


def output_net(name, pin):
    inst = block.findInst(name)
    if inst is None:
        return None
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


failures = []
group_nets = {}
domain_nets = set()
for group in range(GROUP_COUNT):
    net = output_net(f"u_tcu.u_mux_g{group}.u_cell", "X")
    if net is None:
        failures.append(f"no clock mux u_tcu.u_mux_g{group}")
    else:
        group_nets[net.getName()] = group
for domain in ("fe", "spi"):
    net = output_net(f"u_tcu.u_mux_{domain}.u_cell", "X")
    if net is None:
        failures.append(f"no clock mux u_tcu.u_mux_{domain}")
    else:
        domain_nets.add(net.getName())

# Scan flops and their clocks: group, domain (fe_clk or spi_sck) or inverted
flops = {}
counter = []
for inst in block.getInsts():
    if inst.getMaster().findMTerm("SCD") is None:
        continue
    name = clean(inst.getName())
    if COUNTER.match(name):
        counter.append(inst)
        continue
    clock = inst.findITerm("CLK").getNet()
    kind = None
    if clock is not None:
        clock_source = source_net(clock)
        if clock_source is not None and clock_source.getName() in group_nets:
            kind = ("group", group_nets[clock_source.getName()])
        elif clock_source is not None and clock_source.getName() in domain_nets:
            kind = ("domain", 0)
        elif clock_source is not None:
            inverter = driver(clock_source)
            if inverter is not None and inverter.getInst().getMaster().getName().startswith("sg13g2_inv_"):
                upstream = source_net(inverter.getInst().findITerm("A").getNet())
                if upstream is not None and upstream.getName() in domain_nets:
                    kind = ("inverted", 0)
    if kind is None:
        failures.append(f"{name} is on no group, fe_clk or spi_sck clock")
        continue
    box = inst.getBBox()
    flops[name] = {"inst": inst, "kind": kind[0], "group": kind[1], "y": um((box.yMin() + box.yMax()) / 2)}

# Test clock counter: outside the chains, scan pins tied low
if len(counter) != 2:
    failures.append(f"{len(counter)} test clock counter flops, 2 expected")
for inst in counter:
    for pin in ("SCE", "SCD"):
        net = inst.findITerm(pin).getNet()
        tie = driver(net) if net is not None else None
        if tie is None or tie.getInst().getMaster().getName() != "sg13g2_tielo":
            failures.append(f"{clean(inst.getName())}/{pin} is not tied low")

# Scan enable
scan_enable = block.findBTerm("scan_en")
scan_enable = scan_enable.getNet().getName() if scan_enable and scan_enable.getNet() else None
for name, flop in flops.items():
    net = flop["inst"].findITerm("SCE").getNet()
    net = source_net(net) if net is not None else None
    if net is None or scan_enable is None or net.getName() != scan_enable:
        failures.append(f"{name}/SCE is not on scan_en")

# Each chain is traced back from its output mux through Q to SCD links.
chains = {}
for chain in range(CHAIN_COUNT):
    scan_in = block.findBTerm(f"fe_data[{chain}]")
    scan_in = scan_in.getNet().getName() if scan_in and scan_in.getNet() else None
    net = output_net(f"u_tcu.u_scan_mux_{chain}.u_cell", "A1")
    members = []
    while True:
        net = source_net(net) if net is not None else None
        if net is None:
            failures.append(f"chain {chain} breaks after {len(members)} flops from its end")
            break
        if net.getName() == scan_in:
            break
        source = driver(net)
        if source is None or source.getMTerm().getName() != "Q" or clean(source.getInst().getName()) not in flops:
            failures.append(f"chain {chain} reaches {net.getName()}, which is no scan flop's Q and not fe_data[{chain}]")
            break
        name = clean(source.getInst().getName())
        if name in members or len(members) > len(flops):
            failures.append(f"chain {chain} loops at {name}")
            break
        members.append(name)
        net = source.getInst().findITerm("SCD").getNet()
    members.reverse()
    chains[chain] = members

# Every flop but the counter in exactly one chain
seen = {}
for chain, members in chains.items():
    for name in members:
        seen[name] = seen.get(name, 0) + 1
for name in sorted(flops):
    if seen.get(name, 0) != 1:
        failures.append(f"{name} is in {seen.get(name, 0)} chains")

# Groups: chains 2g and 2g+1 on group g's clock (or the fe_clk and spi_sck
# muxes in group 0), bands disjoint from north to south, a quarter each
bands = {}
for chain, members in chains.items():
    group = chain // 2
    for name in members:
        flop = flops[name]
        if flop["group"] != group:
            failures.append(f"{name} in chain {chain} is clocked by group {flop['group']}")
        bands.setdefault(group, []).append(flop["y"])
quarter = sum(len(m) for m in chains.values()) / GROUP_COUNT
for group in range(GROUP_COUNT):
    ys = bands.get(group, [])
    if abs(len(ys) - quarter) > BAND_TOLERANCE * quarter:
        failures.append(f"band {group} holds {len(ys)} flops, outside {quarter:.0f} +- {BAND_TOLERANCE:.0%}")
    if group > 0 and ys and bands.get(group - 1) and max(ys) >= min(bands[group - 1]):
        failures.append(f"band {group} reaches {max(ys):.1f} um, above the foot of band {group - 1} "
                        f"at {min(bands[group - 1]):.1f} um")

# SRAMs: each on the group clock of the band that holds its clock pin. A
# band reaches halfway to its neighbours' flops; within 10 um of such a
# boundary either neighbour is taken, since the flops beside it may move.
BOUNDARY_SLACK_UM = 10.0
edges = {}
for group in range(1, GROUP_COUNT):
    if bands.get(group) and bands.get(group - 1):
        edges[group] = (max(bands[group]) + min(bands[group - 1])) / 2
sram_failures = []
sram_count = 0
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("RM_IHPSG13_"):
        continue
    sram_count += 1
    name = clean(inst.getName())
    iterm = inst.findITerm("A_CLK")
    net = iterm.getNet() if iterm else None
    source = source_net(net) if net is not None else None
    if source is None or source.getName() not in group_nets:
        sram_failures.append(f"{name} is on no group clock")
        continue
    group = group_nets[source.getName()]
    found, _, y_dbu = iterm.getAvgXY()
    if not found:
        sram_failures.append(f"{name} has no clock pin shape")
        continue
    y = um(y_dbu)
    allowed = set()
    for band in range(GROUP_COUNT):
        top = edges.get(band, float("inf"))
        bottom = edges.get(band + 1, float("-inf"))
        if bottom - BOUNDARY_SLACK_UM <= y <= top + BOUNDARY_SLACK_UM:
            allowed.add(band)
    if group not in allowed:
        sram_failures.append(f"{name} has its clock pin at y {y:.1f} um, in band {sorted(allowed)}, "
                             f"and is clocked by group {group}")
if sram_count == 0:
    sram_failures.append("no SRAM found")
print(f"     SRAM clocks: {sram_count} SRAMs, band edges at "
      + ", ".join(f"{edges[g]:.1f}" for g in sorted(edges)) + " um")
check("SRAM clocks", sram_failures)

# Synchronizers: stage 2 right after stage 1, no chain ending on stage 1
for chain, members in chains.items():
    for position, name in enumerate(members):
        match = SYNC_STAGE.match(name)
        if not match or match.group(2) != "1":
            continue
        second = f"{match.group(1)}.stage2{match.group(3) or ''}"
        following = members[position + 1] if position + 1 < len(members) else None
        if following is None or not following.startswith(second + "$"):
            failures.append(f"{name} in chain {chain} is followed by {following}, not by its second stage")

# Falling-edge flops at the chain heads
for chain, members in chains.items():
    heads = 0
    while heads < len(members) and flops[members[heads]]["kind"] == "inverted":
        heads += 1
    for name in members[heads:]:
        if flops[name]["kind"] == "inverted":
            failures.append(f"{name} is on an inverted clock inside chain {chain}, not at its head")

for chain, members in chains.items():
    group = chain // 2
    ys = bands.get(group, [0.0])
    print(f"     chain {chain}: group {group}, {len(members)} flops, band y {min(ys):.1f} to {max(ys):.1f} um")
check("scan chains", failures[:20])

passed = sum(1 for _, f in results if not f)
failed = len(results) - passed
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
