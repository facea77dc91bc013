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

# The simulation shifts against the report's lengths.
with open(arguments.plusargs, "w") as plusargs:
    plusargs.write(" ".join(f"+length{chain}={len(planned[chain])}" for chain in range(CHAINS)) + "\n")

for failure in failures[:20]:
    print(f"  {failure}")
print("TRACE PASS" if not failures else f"TRACE FAIL: {len(failures)} faults")
sys.exit(1 if failures else 0)
