# ==============================================================================
# scan_sdf_bench.py -- netlist, SDF and timing probes for the SDF shift bench
# ==============================================================================

import argparse
import re
import sys

PHYSICAL = re.compile(r"^sg13g2_(antennanp|fill_\d+|decap_\d+|tap\w*)$")
INSTANCE_LINE = re.compile(r"^(\s*)(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+)(\s+\()")
PLAIN_LINE = re.compile(r"^(\s*)(sg13g2_\w+|RM_IHPSG13_\w+)\s+([A-Za-z_]\w*)(\s+\()")
GROUPS = {"g0": 0, "g1": 1, "g2": 2, "g3": 3, "test_clk": 4}
PORT_SOURCE = 5
TRIPLE = {"min": 0, "typ": 1, "max": 2}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--sdf", required=True)
parser.add_argument("--instances", required=True)
parser.add_argument("--groups", required=True)
parser.add_argument("--corner", choices=sorted(TRIPLE), default="min")
parser.add_argument("--out-netlist", required=True)
parser.add_argument("--out-sdf", required=True)
parser.add_argument("--probes", required=True)
parser.add_argument("--add-delay", action="append", default=[], metavar="INSTANCE/PIN=NS")
arguments = parser.parse_args()
failures = []

# Added wire delays, to show that the bench fails on a broken crossing
added = {}
for entry in arguments.add_delay:
    pin, delay = entry.rsplit("=", 1)
    added[pin] = float(delay)
applied = set()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Netlist cells
with open(arguments.netlist) as source:
    netlist = source.readlines()
cells = {}
for line in netlist:
    match = INSTANCE_LINE.match(line) or PLAIN_LINE.match(line)
    if match:
        cells[unescape(match.group(3))] = match.group(2)

masters = {}
with open(arguments.instances) as listing:
    for line in listing:
        name, master = line.split()
        masters[name] = master

# SDF for the simulated netlist
# Icarus resolves no escaped name in an SDF, reads no COND, evaluates no
# timing check and takes hours over the interconnect entries of this core.
# So the escaped instances are renamed, each wire delay becomes a delayed
# assignment in the netlist, the timing checks go to the bench's probes,
# and the unconditional arc stands for its conditional ones. The SRAMs'
# simulation models carry no specify block and keep zero delay. Loads that
# the netlist leaves out are dropped only when they are cells without logic.
renamed = {name: f"sdf_cell_{index}" for index, name in enumerate(sorted(name for name in cells if not re.match(r"^[A-Za-z_]\w*$", name)))}
limits = {}
wires = {}
dropped = {"physical loads": 0, "wires to output ports": 0, "SRAM cells": 0, "SRAM input wires": 0,
           "conditional arcs": 0}
pick = TRIPLE[arguments.corner]


def simulated(name):
    return renamed.get(name, name)


def value(text):
    parts = text.split(":")
    return float(parts[pick] or parts[0] or parts[2])


def interconnect(source, sink, delays):
    split = re.match(r"^(.*[^\\])/([^/]+)$", sink)
    if not split:
        dropped["wires to output ports"] += 1
        return
    name = unescape(split.group(1))
    if name not in cells:
        if PHYSICAL.match(masters.get(name, "")):
            dropped["physical loads"] += 1
        else:
            failures.append(f"SDF interconnect {source} {sink} names an unknown cell")
        return
    pin = (name, unescape(split.group(2)))
    triples = re.findall(r"\(([-\d.:]*)\)", delays)
    rise, fall = value(triples[0]), value(triples[-1])
    extra = added.get(f"{name}/{pin[1]}", 0.0)
    if extra:
        applied.add(f"{name}/{pin[1]}")
    wires[pin] = (rise + extra, fall + extra)


with open(arguments.sdf) as source, open(arguments.out_sdf, "w") as target:
    block = []
    depth = 0
    for line in source:
        if depth == 0 and line.strip() == "(CELL":
            block = [line]
            depth = 1
            continue
        if depth == 0:
            target.write(line)
            continue
        block.append(line)
        depth += line.count("(") - line.count(")")
        if depth > 0:
            continue
        text = "".join(block)
        instance = re.search(r"\(INSTANCE\s*([^)]*?)\s*\)\n", text)
        name = unescape(instance.group(1)) if instance else ""
        celltype = re.search(r'\(CELLTYPE\s+"(\w+)"\)', text).group(1)
        if not name:
            for match in re.finditer(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\n", text):
                interconnect(*match.groups())
            continue
        if name not in cells:
            failures.append(f"SDF cell {name} is not in the netlist")
            continue
        for kind, edge, pin, triple in re.findall(
                r"\((SETUP|HOLD)\s+\((posedge|negedge)\s+(\w+)\)\s+\(posedge\s+CLK\)\s+\(([-\d.:]*)\)\)", text):
            key = (name, pin, kind, edge)
            limits[key] = max(limits.get(key, -1e9), value(triple))
        if celltype.startswith("RM_IHPSG13"):
            dropped["SRAM cells"] += 1
            continue
        text = re.sub(r"\n\s*\(TIMINGCHECK\n.*?\n  \)(?=\n)", "", text, flags=re.S)
        text, conditions = re.subn(r"\n\s*\(COND [^\n]*\n\s*\(IOPATH[^\n]*\)\)", "", text)
        dropped["conditional arcs"] += conditions
        text = re.sub(r"\(INSTANCE\s*[^)]*?\s*\)", f"(INSTANCE {simulated(name)})", text)
        target.write(text)

# Netlist with plain names and delayed wires
connection = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\)")
assigns = []
used = set()
current = None
with open(arguments.out_netlist, "w") as target:
    target.write("`timescale 1ns/1ps\n")
    for line in netlist:
        match = INSTANCE_LINE.match(line) or PLAIN_LINE.match(line)
        if match:
            current = unescape(match.group(3))
            if not assigns:
                target.write("\n".join(f" wire sdf_wire_{index};" for index in range(len(wires))) + "\n")
                assigns.append(None)
            line = f"{match.group(1)}{match.group(2)} {simulated(current)}{match.group(4)}{line[match.end():]}"
        if current is not None:
            def delayed(pin_match):
                pin = (current, pin_match.group(1))
                if pin not in wires or pin_match.group(2).strip() == "":
                    return pin_match.group(0)
                rise, fall = wires[pin]
                used.add(pin)
                wire = f"sdf_wire_{len(assigns) - 1}"
                assigns.append(f" assign #({rise:.4f}, {fall:.4f}) {wire} = {pin_match.group(2)};")
                return f".{pin_match.group(1)}({wire})"
            line = connection.sub(delayed, line)
            if ");" in line:
                current = None
        if line.startswith("endmodule"):
            target.write("\n".join(assign for assign in assigns if assign) + "\n")
        target.write(line)
# The SRAMs' buses are joined in the netlist, and an SRAM is idle in test mode.
for name, pin in sorted(set(wires) - used):
    if cells[name].startswith("RM_IHPSG13"):
        dropped["SRAM input wires"] += 1
    else:
        failures.append(f"no connection for the wire delay to {name}/{pin}")
print(f"netlist: {len(cells)} cells, {len(renamed)} renamed, {len(used)} delayed wires")

for pin in sorted(set(added) - applied):
    failures.append(f"no interconnect ends at {pin} for the added delay")
for pin in sorted(applied):
    print(f"SDF: {added[pin]:+.3f} ns added on the wire to {pin}")

# Probes
# Every flop and clock gate gets a probe on its clock pin and one on each
# data pin. Slot 0 holds D (or GATE), slot 1 the scan data pin.
flops = []
with open(arguments.groups) as listing:
    next(listing)
    for line in listing:
        name, cell, group, edge, scan_source = line.rstrip("\n").split("\t")
        flops.append((name, cell, group, edge, scan_source))
group_of = {name: group for name, cell, group, edge, scan_source in flops}

lines = [f"localparam PROBE_FLOPS = {len(flops)};", "", "initial begin"]
for index, (name, cell, group, edge, scan_source) in enumerate(flops):
    if name not in cells:
        failures.append(f"flop {name} is not in the netlist")
        continue
    gate = cell.startswith("sg13g2_slgcp")
    pins = ("GATE", None) if gate else ("D", "SCD")
    lines.append(f'    probe_name[{index}] = "{name}";')
    lines.append(f"    probe_group[{index}] = {GROUPS[group]};")
    lines.append(f"    probe_falling[{index}] = {int(edge == 'fall')};")
    for slot, pin in enumerate(pins):
        probe = 2 * index + slot
        if pin is None:
            continue
        if pin == "SCD" and scan_source != "-":
            source = PORT_SOURCE if scan_source.startswith("fe_data") else GROUPS[group_of[scan_source]]
        elif gate:
            source = GROUPS["test_clk"]
        else:
            source = -1
        lines.append(f"    probe_source[{probe}] = {source};")
        for kind, prefix in (("HOLD", "hold"), ("SETUP", "setup")):
            for edge, suffix in (("posedge", "rise"), ("negedge", "fall")):
                limit = limits.get((name, pin, kind, edge))
                if limit is None:
                    failures.append(f"no {kind} check for {name}/{pin} in the SDF")
                    limit = 0.0
                lines.append(f"    {prefix}_{suffix}[{probe}] = {limit:.4f};")
lines.append("end")
lines.append("")
# A flop's probes also pass its scan enable: the cell's mux takes D while SCE
# is 0 and SCD while it is 1, so only the selected pin's checks apply (both
# while SCE is unknown). The kit's model and Liberty check D and SCD whatever
# SCE is, which in shift mode flags ports that move under an unused D pin.
# A clock gate passes 0, so that its GATE pin is always checked.
for index, (name, cell, group, edge, scan_source) in enumerate(flops):
    path = f"dut.{simulated(name)}"
    gate = cell.startswith("sg13g2_slgcp")
    if gate:
        lines.append(f"always @(posedge {path}.CLK) probe_clock({index}, 1'b0);")
        lines.append(f"always @({path}.GATE) probe_data({2 * index}, {path}.GATE, 1'b0);")
    else:
        lines.append(f"always @(posedge {path}.CLK) probe_clock({index}, {path}.SCE);")
        lines.append(f"always @({path}.D) probe_data({2 * index}, {path}.D, {path}.SCE);")
        lines.append(f"always @({path}.SCD) probe_data({2 * index + 1}, {path}.SCD, {path}.SCE);")

# Captured state: group, value and name of every flop, clock gates left out
lines.append("")
lines.append("task automatic write_capture_state(input integer file);")
lines.append("    begin")
for name, cell, group, edge, scan_source in flops:
    if name in cells and not cell.startswith("sg13g2_slgcp"):
        lines.append(f'        $fdisplay(file, "{group} %b {name}", dut.{simulated(name)}.Q);')
lines.append("    end")
lines.append("endtask")
with open(arguments.probes, "w") as probes:
    probes.write("\n".join(lines) + "\n")

print("SDF: left out " + ", ".join(f"{count} {what}" for what, count in dropped.items()))
print(f"probes: {len(flops)} flops and clock gates, {len(limits)} check limits")
for failure in failures[:20]:
    print(f"  {failure}")
if failures:
    print(f"SDF BENCH FAIL: {len(failures)} faults")
sys.exit(1 if failures else 0)
