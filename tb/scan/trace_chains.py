# ==============================================================================
# trace_chains.py -- scan chains traced in a netlist, checked against the report
# ==============================================================================

import argparse
import re
import sys

CHAINS = 8
COUNTER = re.compile(r"^u_tcu\.phase\[[01]\]")
PASS_CELL = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", re.S)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(path):
    outputs = {}
    module = None
    with open(path) as source:
        for line in source:
            match = re.match(r"^module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs[module] = set()
            match = re.match(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", line)
            if match and module:
                outputs[module].add(match.group(1))
    return outputs


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text.split(";", 1)[1] if text.lstrip().startswith("module") else text
    instances = {}
    aliases = {}

    # Statements end at a semicolon outside an escaped name.
    statement = []
    statements = []
    for token in re.findall(r"\\\S+\s|[^\\;]+|;|\\", body):
        if token == ";":
            statements.append("".join(statement))
            statement = []
        else:
            statement.append(token)
    for text in statements:
        word = text.split(None, 1)[0] if text.strip() else ""
        if word in ("", "input", "output", "inout", "wire", "endmodule", "module"):
            continue
        if word == "assign":
            match = ASSIGN.match(text)
            if match:
                left, right = (clean(re.sub(r"\s+", "", side)) for side in match.groups())
                aliases[left] = right
            continue
        match = INSTANCE.match(text)
        if not match:
            continue
        cell, name, pins = match.groups()
        connections = {pin: clean(net) for pin, net in CONNECTION.findall(pins)}
        instances[clean(name)] = (cell, connections)
    return instances, aliases


def read_report(path):
    chains = {}
    current = None
    with open(path) as source:
        for line in source:
            match = re.match(r"^chain (\d+)\s*$", line)
            if match:
                current = int(match.group(1))
                chains[current] = []
            elif current is not None and line.startswith("  ") and line.strip():
                chains[current].append(line.strip().replace("\\", ""))
            elif not line.strip():
                current = None
    return chains


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--plusargs", required=True)
parser.add_argument("--groups")
parser.add_argument("--table")
parser.add_argument("--source", default="the netlist")
arguments = parser.parse_args()

outputs = read_directions(arguments.cells)
instances, aliases = read_netlist(arguments.netlist)
planned = read_report(arguments.report)
failures = []

if sorted(planned) != list(range(CHAINS)):
    print(f"TRACE FAIL: the chain report lists chains {sorted(planned)}, 0 to {CHAINS - 1} expected")
    sys.exit(1)


def resolve(net):
    seen = 0
    while net in aliases and seen < 100:
        net = aliases[net]
        seen += 1
    return net


# Driver of each net: instance and output pin
drivers = {}
for name, (cell, connections) in instances.items():
    for pin, net in connections.items():
        if pin in outputs.get(cell, ()):
            drivers[resolve(net)] = (name, pin)

scan_flops = {name for name, (cell, connections) in instances.items() if "SCD" in connections}
counter = {name for name in scan_flops if COUNTER.match(name)}

# Each chain from its output mux back to its scan input
traced = {}
for chain in range(CHAINS):
    mux = f"u_tcu.u_scan_mux_{chain}.u_cell"
    members = []
    inversions = 0
    net = instances[mux][1].get("A1") if mux in instances else None
    while True:
        if net is None:
            failures.append(f"chain {chain}: no scan output mux {mux}")
            break
        net = resolve(net)
        if net == f"fe_data[{chain}]":
            break
        if net not in drivers:
            failures.append(f"chain {chain}: {net} has no driver, {len(members)} flops from the end")
            break
        name, pin = drivers[net]
        cell = instances[name][0]
        if PASS_CELL.match(cell) or INVERTER.match(cell):
            inversions += 1 if INVERTER.match(cell) else 0
            net = instances[name][1].get("A")
            continue
        if name not in scan_flops or pin != "Q" or name in members:
            failures.append(f"chain {chain}: {net} is driven by {name}/{pin}, not by a scan flop's Q")
            break
        members.append(name)
        net = instances[name][1].get("SCD")
    if inversions % 2:
        failures.append(f"chain {chain}: odd number of inverters on the scan path")
    members.reverse()
    traced[chain] = members

# Against the report
for chain in range(CHAINS):
    members = traced[chain]
    expected = planned[chain]
    if members != expected:
        position = next((i for i, (a, b) in enumerate(zip(members, expected)) if a != b), min(len(members), len(expected)))
        found = members[position] if position < len(members) else "the chain end"
        wanted = expected[position] if position < len(expected) else "the chain end"
        failures.append(f"chain {chain}: {len(members)} flops traced, {len(expected)} in the report; "
                        f"position {position} holds {found}, the report {wanted}")
    print(f"chain {chain}: {len(members)} flops traced, {len(expected)} in the report")
chained = sum(len(members) for members in traced.values())
if chained + len(counter) != len(scan_flops):
    failures.append(f"{len(scan_flops)} scan flops in the netlist, {chained} in chains and {len(counter)} in the counter")

# Scan enables
# The func and capture SDC drop hold checks to the scan data pins, since a
# scan flop ignores SCD with SCE low and those modes hold scan_en at 0.
# That rests on every SCE pin following scan_en through buffers and an even
# number of inverters, or being tied low: traced here for every scan flop.
TIE_LOW = re.compile(r"^sg13g2_tielo")
CONSTANT_LOW = re.compile(r"^1'[bh]0$")
enable_sources = {}
for name in sorted(scan_flops):
    net = instances[name][1].get("SCE")
    inversions = 0
    source = None
    for _ in range(200):
        if net is None:
            source = "an unconnected pin"
            break
        net = resolve(net)
        if net == "scan_en" or CONSTANT_LOW.match(net):
            source = net if inversions % 2 == 0 else f"{net} inverted"
            break
        if net not in drivers:
            source = f"{net}, which has no driver"
            break
        driver, pin = drivers[net]
        cell = instances[driver][0]
        if TIE_LOW.match(cell):
            source = "a tie-low cell" if inversions % 2 == 0 else "a tie-low cell inverted"
            break
        if PASS_CELL.match(cell) or INVERTER.match(cell):
            inversions += 1 if INVERTER.match(cell) else 0
            net = instances[driver][1].get("A")
            continue
        source = f"{driver}/{pin} ({cell})"
        break
    enable_sources.setdefault(source, []).append(name)
for source, names in sorted(enable_sources.items(), key=lambda item: -len(item[1])):
    print(f"scan enable: {len(names)} scan flops follow {source}")
    if source not in ("scan_en", "a tie-low cell") and not (source and CONSTANT_LOW.match(source)):
        failures.append(f"{len(names)} scan flops have SCE from {source}, not from scan_en or a constant 0 "
                        f"(first {names[0]})")

# Clock group of every flop and clock gate
# The clock pin is followed back through buffers, inverters and the clock
# muxes' data inputs to a group clock gate of the test control unit or to
# test_clk itself, which clocks the counter and the gates.
GATE = re.compile(r"^u_tcu\.u_gate_g(\d)\.u_cell$")
CLOCK_CELL = re.compile(r"^sg13g2_(buf|dlygate|inv|mux2)_")


def clock_sources(net):
    sources = set()
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        net = resolve(net)
        if (net, inversions % 2) in seen or len(seen) > 2000:
            continue
        seen.add((net, inversions % 2))
        edge = "fall" if inversions % 2 else "rise"
        if net == "test_clk":
            sources.add(("test_clk", edge))
            continue
        if net in gate_outputs:
            sources.add((f"g{GATE.match(gate_outputs[net]).group(1)}", edge))
            continue
        if net not in drivers:
            continue
        driver, pin = drivers[net]
        cell, connections = instances[driver]
        if CLOCK_CELL.match(cell):
            inverted = inversions + (1 if INVERTER.match(cell) else 0)
            pending.extend((connections[input_pin], inverted) for input_pin in ("A", "A0", "A1") if input_pin in connections)
    return sources


gates = sorted(name for name in instances if GATE.match(name))
# The cell models leave out the clock gate, whose GCLK is found by name here.
gate_outputs = {resolve(instances[name][1]["GCLK"]): name for name in gates if "GCLK" in instances[name][1]}
# A flop behind an odd number of inverters captures on the group clock's
# falling edge.
groups = {}
edges = {}
for name in sorted(scan_flops) + gates:
    found = clock_sources(instances[name][1]["CLK"]) if "CLK" in instances[name][1] else set()
    # The clock muxes also reach clk_core, fe_clk or spi_sck, which are held low in test mode.
    groups[name], edges[name] = sorted(found)[0] if len(found) == 1 else ("none", "none")
    if len(found) != 1:
        failures.append(f"{name}: clock from {sorted(found)}, one group clock expected")
if len(gates) != 4:
    failures.append(f"{len(gates)} group clock gates found, 4 expected")

# Ports at both ends of each chain
readers = {}
for name, (cell, connections) in instances.items():
    for pin, net in connections.items():
        if pin not in outputs.get(cell, ()):
            readers.setdefault(resolve(net), []).append((name, pin))


header = open(arguments.netlist).read().split(";\n", 1)[1]
output_bits = set()
for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\]\s*)?([\w\s,]+);", header, re.M):
    for port in re.split(r"\s*,\s*", names.strip()):
        bits = re.match(r"\[(\d+):(\d+)\]", width.strip()) if width else None
        if bits:
            low, high = sorted(int(bound) for bound in bits.groups())
            output_bits.update(f"{port}[{index}]" for index in range(low, high + 1))
        else:
            output_bits.add(port)
ports_of = {}
for alias in aliases:
    if alias in output_bits:
        ports_of.setdefault(resolve(alias), []).append(alias)


def output_port(net):
    for _ in range(200):
        net = resolve(net)
        if net in output_bits:
            return net
        if net in ports_of:
            return ports_of[net][0]
        following = [name for name, pin in readers.get(net, []) if PASS_CELL.match(instances[name][0])]
        if len(following) != 1:
            return None
        net = instances[following[0]][1].get("X")
    return None


chain_rows = []
for chain in range(CHAINS):
    members = traced[chain]
    chain_groups = sorted({groups.get(name, "none") for name in members})
    if len(chain_groups) != 1:
        failures.append(f"chain {chain}: flops on clocks {chain_groups}, one group expected")
    mux = f"u_tcu.u_scan_mux_{chain}.u_cell"
    tail = output_port(instances[mux][1].get("X")) if mux in instances else None
    if tail != f"sb_data[{chain}]":
        failures.append(f"chain {chain}: scan output mux drives {tail}, sb_data[{chain}] expected")
    chain_rows.append((chain, "/".join(chain_groups), len(members), f"fe_data[{chain}]", tail or "none",
                       members[0] if members else "none", members[-1] if members else "none"))
    print(f"chain {chain}: group {chain_rows[-1][1]}, fe_data[{chain}] to {tail}")

# Flop list for the SDF bench: group and the source of the scan data pin
if arguments.groups:
    with open(arguments.groups, "w") as listing:
        listing.write("instance\tcell\tgroup\tedge\tscan_source\n")
        predecessor = {}
        for chain, members in traced.items():
            for position, name in enumerate(members):
                predecessor[name] = members[position - 1] if position else f"fe_data[{chain}]"
        for name in sorted(groups):
            listing.write(f"{name}\t{instances[name][0]}\t{groups[name]}\t{edges[name]}\t"
                          f"{predecessor.get(name, '-')}\n")

if arguments.table:
    columns = ("Chain", "Group", "Length", "Scan in", "Scan out", "First flop", "Last flop")
    rows = [tuple(str(value) for value in row) for row in chain_rows]
    rows = [(row[0], row[1].replace("g", ""), *row[2:3], f"``{row[3]}``", f"``{row[4]}``",
             f"``{row[5]}``", f"``{row[6]}``") for row in rows]
    widths = [max(len(column), *(len(row[index]) for row in rows)) for index, column in enumerate(columns)]
    rule = " ".join("=" * width for width in widths)
    with open(arguments.table, "w") as table:
        table.write(f".. Generated by tb/scan/trace_chains.py from {arguments.source}; do not edit.\n\n")
        table.write("Scan chains\n===========\n\n")
        table.write(f"The chains of ``iboc_core`` as traced in {arguments.source}, each from its\n"
                    "scan-in port to its scan-out port, are listed below.\n\n")
        table.write(rule + "\n")
        table.write(" ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip() + "\n")
        table.write(rule + "\n")
        for row in rows:
            table.write(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
        table.write(rule + "\n")

# The simulation shifts against the report's lengths.
with open(arguments.plusargs, "w") as plusargs:
    plusargs.write(" ".join(f"+length{chain}={len(planned[chain])}" for chain in range(CHAINS)) + "\n")

for failure in failures[:20]:
    print(f"  {failure}")
print("TRACE PASS" if not failures else f"TRACE FAIL: {len(failures)} faults")
sys.exit(1 if failures else 0)
