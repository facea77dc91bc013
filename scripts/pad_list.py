# ==============================================================================
# pad_list.py -- pad list of iboc_chip from its final database
# ==============================================================================

import argparse
import os
import sys

import odb

# Expected pads per edge
SUPPLY_KINDS = ("VDD", "VSS", "IOVDD", "IOVSS")
EXPECTED = {
    "west": {
        "signals": ["fe_clk", "fe_valid", "fe_sob"] + [f"fe_data[{bit}]" for bit in range(16)],
        "supplies": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    },
    "north": {
        "signals": [f"ofs_data[{bit}]" for bit in range(4)]
        + ["ofs_valid", "spi_sck", "spi_csn", "spi_mosi", "spi_miso", "spi_irq",
           "rst_n", "test_mode", "scan_en", "test_clk"],
        "supplies": {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
    },
    "east": {
        "signals": [f"sb_data[{bit}]" for bit in range(8)] + ["sb_valid", "sb_last", "sb_clk"],
        "supplies": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    },
    "south": {
        "signals": ["clk_core"],
        "supplies": {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
    },
}
EDGES = ("west", "north", "east", "south")
PAD_TYPES = {"PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER"}
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
DRIVES = {"sg13g2_IOPadOut16mA": "16 mA", "sg13g2_IOPadOut30mA": "30 mA"}
BOND_PREFIX = "IO_BOND_"


def fail(problems):
    for problem in problems:
        print(f"pad list: {problem}", file=sys.stderr)
    sys.exit(f"PAD LIST FAIL: {len(problems)} problem(s), {args.out} not written")


def centre(box, dbu):
    return ((box.xMin() + box.xMax()) / 2.0 / dbu, (box.yMin() + box.yMax()) / 2.0 / dbu)


def nearest_edge(x, y, die_width, die_height):
    distances = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
    return min(distances, key=distances.get)


def signal_key(name):
    base, _, rest = name.partition("[")
    return (base, int(rest.rstrip("]")) if rest else -1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

if not os.path.isfile(args.odb):
    fail([f"no database {args.odb}"])
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
chip = database.getChip()
block = chip.getBlock() if chip else None
if block is None or block.getName() != "iboc_chip":
    fail([f"{args.odb} holds no block iboc_chip"])
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = (die.xMax() - die.xMin()) / dbu
die_height = (die.yMax() - die.yMin()) / dbu
problems = []

# ------------------------------------------------------------------------------
# Pads and their signals
# ------------------------------------------------------------------------------

ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"}
pads = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() not in PAD_TYPES:
        continue
    name = inst.getName()
    cell = master.getName()
    if not inst.isPlaced():
        problems.append(f"{name} is not placed")
        continue
    x, y = centre(inst.getBBox(), dbu)
    pad = {"name": name, "cell": cell, "x": x, "y": y,
           "edge": nearest_edge(x - die.xMin() / dbu, y - die.yMin() / dbu, die_width, die_height)}

    if cell in SUPPLY_CELLS:
        pad["signal"] = SUPPLY_CELLS[cell]
        pad["direction"] = "supply"
        pin = inst.findITerm(SUPPLY_CELLS[cell].lower())
        if pin is None or pin.getNet() is None or pin.getNet().getName() != pad["signal"]:
            problems.append(f"{name} ({cell}) is not joined to net {pad['signal']}")
    else:
        pin = inst.findITerm("pad")
        net = pin.getNet() if pin else None
        port_names = [bterm.getName() for bterm in net.getBTerms()] if net else []
        if len(port_names) != 1 or port_names[0] not in ports:
            problems.append(f"{name} ({cell}) reaches no single chip port: {port_names}")
            continue
        pad["signal"] = port_names[0]
        pad["direction"] = ports[pad["signal"]].getIoType().lower()
        wanted = {"PAD_INPUT": "input", "PAD_OUTPUT": "output"}.get(master.getType())
        if wanted and wanted != pad["direction"]:
            problems.append(f"{name}: {cell} on port {pad['signal']}, which is an {pad['direction']}")
    pad["drive"] = DRIVES.get(cell, "(none)")

    bond = block.findInst(BOND_PREFIX + name)
    if bond is None or not bond.isPlaced():
        problems.append(f"{name} has no placed bond pad {BOND_PREFIX + name}")
        pad["bond"] = None
    else:
        pad["bond"] = centre(bond.getBBox(), dbu)
    pads.append(pad)

# ------------------------------------------------------------------------------
# Count and edges against the requirements
# ------------------------------------------------------------------------------

expected_total = sum(len(edge["signals"]) + sum(edge["supplies"].values()) for edge in EXPECTED.values())
if len(pads) != expected_total:
    problems.append(f"{len(pads)} pads in the database, {expected_total} expected")

signal_edges = {}
for pad in pads:
    if pad["direction"] != "supply":
        signal_edges.setdefault(pad["signal"], []).append(pad["edge"])
for edge in EDGES:
    for signal in EXPECTED[edge]["signals"]:
        found = signal_edges.pop(signal, [])
        if not found:
            problems.append(f"no pad for {signal}, expected on the {edge} edge")
        elif found != [edge]:
            problems.append(f"{signal} has pads on the {', '.join(found)} edge, expected once on the {edge} edge")
    for kind in SUPPLY_KINDS:
        count = sum(1 for pad in pads if pad["edge"] == edge and pad["signal"] == kind and pad["direction"] == "supply")
        if count != EXPECTED[edge]["supplies"][kind]:
            problems.append(f"{count} {kind} pads on the {edge} edge, {EXPECTED[edge]['supplies'][kind]} expected")
for signal, found in signal_edges.items():
    problems.append(f"{signal} has pads on the {', '.join(found)} edge, and no edge expects it")
for port in ports:
    if port not in {pad["signal"] for pad in pads}:
        problems.append(f"chip port {port} has no pad")

if problems:
    fail(problems)

# ------------------------------------------------------------------------------
# Order on each edge
# ------------------------------------------------------------------------------

# West and east count from north to south, north and south from west to
# east, as the chip's netlist lists them.
order_keys = {
    "west": lambda pad: -pad["y"],
    "east": lambda pad: -pad["y"],
    "north": lambda pad: pad["x"],
    "south": lambda pad: pad["x"],
}
rows = []
for edge in EDGES:
    on_edge = sorted((pad for pad in pads if pad["edge"] == edge), key=order_keys[edge])
    for index, pad in enumerate(on_edge, start=1):
        rows.append(dict(pad, order=index))

# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------


def table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def micron(value):
    return f"{value:,.1f}"


summary = []
for edge in EDGES:
    on_edge = [row for row in rows if row["edge"] == edge]
    signals = sum(1 for row in on_edge if row["direction"] != "supply")
    core = sum(1 for row in on_edge if row["signal"] in ("VDD", "VSS") and row["direction"] == "supply")
    io = sum(1 for row in on_edge if row["signal"] in ("IOVDD", "IOVSS"))
    summary.append([edge.capitalize(), signals, core, io, len(on_edge)])
summary.append(["Total", sum(row[1] for row in summary), sum(row[2] for row in summary),
                sum(row[3] for row in summary), sum(row[4] for row in summary)])

body = []
for row in rows:
    signal = row["signal"] if row["direction"] == "supply" else f"``{row['signal']}``"
    body.append([row["edge"].capitalize(), row["order"], f"``{row['name']}``", signal,
                 f"``{row['cell']}``", row["direction"], row["drive"],
                 micron(row["x"]), micron(row["y"]), micron(row["bond"][0]), micron(row["bond"][1])])

title = "Bellows-IBOC pad list"
lines = [
    ".. pad_list.rst  Pad list of iboc_chip, generated by scripts/pad_list.py",
    "",
    "=" * len(title),
    title,
    "=" * len(title),
    "",
    "This list is generated by ``scripts/pad_list.py`` (``make pad-list``) from",
    "the final database of ``iboc_chip``. It is not edited by hand.",
    "",
    "1 Pads per edge",
    "===============",
    "",
    f"The die measures {die_width:,.1f} x {die_height:,.1f} um. The pads per edge are",
    "counted below.",
    "",
]
lines += table(["Edge", "Signal", "Core VDD/VSS", "I/O supply", "Total"], summary)
lines += [
    "",
    "2 Pads",
    "======",
    "",
    "Every pad is listed below. The order counts from north to south on the west",
    "and east edges and from west to east on the north and south edges.",
    "Coordinates are the centres of the pad cell and of its bond pad in microns,",
    "from the lower left corner of the die.",
    "",
]
lines += table(["Edge", "Order", "Pad", "Signal", "Cell", "Direction", "Drive",
                "Pad x", "Pad y", "Bond x", "Bond y"], body)
lines.append("")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines))
print(f"PAD LIST PASS: {len(rows)} pads, {', '.join(f'{row[0].lower()} {row[4]}' for row in summary[:-1])}; wrote {args.out}")
