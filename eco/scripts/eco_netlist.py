# ==============================================================================
# eco_netlist.py -- changed cones of a new netlist copied into a database
# ==============================================================================

import argparse
import collections
import hashlib
import json
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--max-fanout", type=int, default=8)
parser.add_argument("--scope", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--chains-out", required=True)
args = parser.parse_args()

SEQUENTIAL = re.compile(r"^(sg13g2_s?df|sg13g2_dl[lh]|sg13g2_s?lgcp|RM_)")
BUFFER = re.compile(r"^sg13g2_buf_")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}


def fail(message):
    print(f"eco_netlist: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


db_insts = {plain(inst.getName()): inst for inst in block.getInsts()}
db_nets = {plain(net.getName()): net for net in block.getNets()}


def direction(master_name, pin):
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    mterm = master.findMTerm(pin)
    if mterm is None:
        fail(f"{master_name} has no pin {pin}")
    return mterm.getIoType()


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.aliases = {}
        with open(path) as file:
            text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*", " ", file.read(), flags=re.S)
        for statement in text.split(";"):
            self.statement(TOKEN.findall(statement))
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, direction_ in self.ports.items():
            for bit in self.bits(name):
                if direction_ == "input":
                    self.drivers[bit] = ("port", name)
                else:
                    self.loads[bit].append(("port", name))
        for cell, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                for pin_bit, net in self.pin_bits(pin, nets):
                    if direction(master, pin_bit) == "OUTPUT":
                        self.drivers[net] = (cell, pin_bit)
                    else:
                        self.loads[net].append((cell, pin_bit))

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    @staticmethod
    def pin_bits(pin, nets):
        if len(nets) == 1:
            return [(pin, nets[0])]
        return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]

    def expression(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits += self.expression(part)
                    part = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                part.append(token)
            return bits + self.expression(part)
        if "'" in tokens[0]:
            width, value = tokens[0].split("'")
            radix = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:], radix)
            return [f"'{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        name = tokens[0].lstrip("\\")
        if len(tokens) >= 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) >= 6 and tokens[1] == "[" and tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return self.bits(name)

    def statement(self, tokens):
        while tokens and tokens[0] in ("endmodule", "module"):
            tokens = tokens[1:] if tokens[0] == "endmodule" else []
        if not tokens:
            return
        keyword = tokens[0]
        if keyword in ("input", "output", "wire", "inout"):
            rest = tokens[1:]
            span = None
            if rest and rest[0] == "[":
                span = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = token.lstrip("\\")
                if span:
                    self.widths[name] = span
                if keyword != "wire":
                    self.ports[name] = keyword
            return
        if keyword == "assign":
            equal = tokens.index("=")
            left = self.expression(tokens[1:equal])
            right = self.expression(tokens[equal + 1:])
            for target, source in zip(left, right):
                self.aliases[target] = source
            return
        if len(tokens) > 3 and tokens[2] == "(":
            master, cell = tokens[0], tokens[1].lstrip("\\")
            pins = {}
            index = 3
            while index < len(tokens):
                if tokens[index] == "." and index + 2 < len(tokens) and tokens[index + 2] == "(":
                    pin = tokens[index + 1]
                    depth = 0
                    end = index + 2
                    while True:
                        depth += tokens[end] == "("
                        depth -= tokens[end] == ")"
                        if depth == 0:
                            break
                        end += 1
                    pins[pin] = [self.alias(bit) for bit in self.expression(tokens[index + 3:end])]
                    index = end + 1
                else:
                    index += 1
            self.cells[cell] = (master, pins)
            return
        fail(f"unread statement: {' '.join(tokens[:12])}")

    def alias(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit


def base_name(cell):
    return cell.split("$")[0]


# ------------------------------------------------------------------------------
# Random simulation
# ------------------------------------------------------------------------------

# Every net of both netlists is simulated on the same random patterns, with
# each register, macro and clock-gate output and each input port given a
# value from its name, so that a net means the same in both. A register's
# input changed if its values differ. A match is not a proof: signoff's
# equivalence check compares the result with the new netlist.
WIDTH = 32768
MASK = (1 << WIDTH) - 1
functions = {}
with open(args.liberty) as file:
    liberty = file.read()
for cell, body in re.findall(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\()', liberty + "\ncell(", re.S):
    for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"', body, re.S):
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
        functions[(cell, pin)] = (names, eval(f"lambda {', '.join(names)}: ({expression}) & MASK",
                                              {"MASK": MASK}))


def leaf_value(key):
    digest = b""
    index = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{key}/{index}".encode()).digest()
        index += 1
    return int.from_bytes(digest[:WIDTH // 8], "big")


def simulate(netlist):
    values = {}

    def leaf(net):
        if net.startswith("'"):
            return MASK if net[1] == "1" else 0
        driver = netlist.drivers.get(net)
        if driver is None:
            return leaf_value(f"undriven:{net}")
        cell, pin = driver
        if cell == "port":
            return leaf_value(f"port:{pin}")
        master, _ = netlist.cells[cell]
        if master in TIE:
            return MASK if TIE[master] == "1" else 0
        if SEQUENTIAL.match(master):
            return leaf_value(f"state:{base_name(cell)}/{pin}")
        return None

    for start in list(netlist.drivers):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            found = leaf(net)
            if found is not None:
                values[net] = found
                stack.pop()
                continue
            cell, out_pin = netlist.drivers[net]
            master, pins = netlist.cells[cell]
            inputs = {pin_bit: bit for pin, nets in pins.items()
                      for pin_bit, bit in Netlist.pin_bits(pin, nets)
                      if direction(master, pin_bit) != "OUTPUT"}
            waiting = [bit for bit in inputs.values() if bit not in values]
            if waiting:
                stack.extend(waiting)
                continue
            if (master, out_pin) not in functions:
                fail(f"no function for {master}/{out_pin}")
            names, function = functions[(master, out_pin)]
            values[net] = function(*[values[inputs[name]] for name in names])
            stack.pop()
    return values


def net_value(netlist, values, net):
    if net.startswith("'"):
        return MASK if net[1] == "1" else 0
    return values.get(net, leaf_value(f"undriven:{net}"))


old = Netlist(args.old)
new = Netlist(args.new)
old_values = simulate(old)
new_values = simulate(new)
print(f"eco_netlist: old netlist {len(old.cells)} cells, new {len(new.cells)}, {WIDTH} random patterns")


# Endpoints: input pins of registers, macros and clock gates, and outputs
def endpoints(netlist, values):
    points = {}
    for cell, (master, pins) in netlist.cells.items():
        if not SEQUENTIAL.match(master):
            continue
        for pin, nets in pins.items():
            for pin_bit, net in Netlist.pin_bits(pin, nets):
                if direction(master, pin_bit) != "OUTPUT":
                    points[(base_name(cell), pin_bit)] = (cell, net, net_value(netlist, values, net))
    for name, direction_ in netlist.ports.items():
        if direction_ == "output":
            for bit in netlist.bits(name):
                points[("port", bit)] = ("port", bit, net_value(netlist, values, bit))
    return points


old_points = endpoints(old, old_values)
new_points = endpoints(new, new_values)

# The patch's scope: only registers there may change or be added. Elsewhere
# synthesis may name a register after another wire of the same net, and the
# loads of such a register then differ here while signoff's equivalence
# check pairs them.
old_registers = {base_name(cell) for cell, (master, _) in old.cells.items() if SEQUENTIAL.match(master)}
new_registers = {base_name(cell): cell for cell, (master, _) in new.cells.items() if SEQUENTIAL.match(master)}
added_registers = sorted(name for name in set(new_registers) - old_registers if name.startswith(args.scope))
removed_registers = sorted(name for name in old_registers - set(new_registers) if name.startswith(args.scope))
if removed_registers:
    fail(f"registers removed by the new netlist, which this ECO does not handle: {removed_registers}")
outside = sorted(key for key, (_, _, value) in new_points.items()
                 if not key[0].startswith(args.scope) and key in old_points and old_points[key][2] != value)
changed = sorted(key for key, (_, _, value) in new_points.items()
                 if key[0].startswith(args.scope) and key[0] not in added_registers
                 and (key not in old_points or old_points[key][2] != value))
print(f"eco_netlist: scope {args.scope}: {len(added_registers)} registers added, {len(changed)} inputs changed")
print(f"eco_netlist: outside the scope: {len(outside)} inputs differ in simulation, "
      f"{len(set(new_registers) - old_registers) - len(added_registers)} registers named otherwise")
for key in changed:
    print(f"eco_netlist: changed {key[0]}/{key[1]}")
for name in added_registers:
    print(f"eco_netlist: added {name} ({new.cells[new_registers[name]][0]})")

# ------------------------------------------------------------------------------
# Copy into the database
# ------------------------------------------------------------------------------

# Old nets by value, for logic that the database already has
old_by_value = {}
for net, value in old_values.items():
    driver = old.drivers.get(net)
    if driver is not None and driver[0] == "port":
        continue
    if value not in (0, MASK) and net in db_nets and db_nets[net].getITerms():
        old_by_value.setdefault(value, net)

added_cells = []
created_nets = []
reused_nets = set()
resolved = {}
counter = [0]


def unique(prefix):
    while True:
        counter[0] += 1
        name = f"{prefix}_{counter[0]}"
        if name not in db_insts and name not in db_nets:
            return name


def new_net():
    name = unique("eco_net")
    net = odb.dbNet_create(block, name)
    db_nets[name] = net
    created_nets.append(net)
    return net


def add_instance(master_name, name):
    master = db.findMaster(master_name)
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        fail(f"could not create {name} ({master_name})")
    db_insts[name] = inst
    added_cells.append(inst)
    return inst


touched = set()


def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    if iterm is None:
        fail(f"{inst.getName()} has no pin {pin}")
    if iterm.getNet() is not None:
        touched.add(iterm.getNet().getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        fail(f"no port {name}")
    net = bterm.getNet()
    loads = [iterm for iterm in net.getITerms()
             if iterm.isInputSignal() and "antenna" not in iterm.getInst().getMaster().getName()]
    # An input buffer, or a hold repair's delay cell, separates a port from
    # its logic.
    if len(loads) == 1 and re.match(r"^sg13g2_(buf|dlygate)", loads[0].getInst().getMaster().getName()):
        return loads[0].getInst().findITerm("X").getNet()
    fail(f"port {name} reaches logic with no input buffer")


def state_net(cell, pin):
    register = new_registers.get(base_name(cell))
    inst = db_insts.get(plain(cell)) or (db_insts.get(plain(register)) if register else None)
    if inst is None:
        fail(f"no instance {cell} in the database")
    net = inst.findITerm(pin).getNet()
    if net is None:
        net = new_net()
        connect(inst, pin, net)
    return net


def resolve(net):
    if net in resolved:
        return resolved[net]
    if net.startswith("'"):
        result = tie(net[1])
    else:
        value = new_values.get(net)
        driver = new.drivers.get(net)
        if driver is None:
            fail(f"net {net} of the new netlist has no driver")
        cell, pin = driver
        if cell == "port":
            result = port_net(pin)
        elif value in old_by_value:
            result = db_nets[old_by_value[value]]
            reused_nets.add(old_by_value[value])
        else:
            master, pins = new.cells[cell]
            if master in TIE:
                result = tie(TIE[master])
            elif SEQUENTIAL.match(master):
                result = state_net(cell, pin)
            elif BUFFER.match(master):
                result = resolve(pins["A"][0])
            else:
                inst = add_instance(master, unique("eco"))
                result = new_net()
                for other_pin, nets in pins.items():
                    for pin_bit, bit in Netlist.pin_bits(other_pin, nets):
                        if direction(master, pin_bit) == "OUTPUT":
                            if bit == net:
                                connect(inst, pin_bit, result)
                        else:
                            connect(inst, pin_bit, resolve(bit))
    resolved[net] = result
    return result


def tie(value):
    key = f"'{value}"
    if key not in resolved:
        inst = add_instance("sg13g2_tiehi" if value == "1" else "sg13g2_tielo", unique("eco_tie"))
        net = new_net()
        connect(inst, "L_HI" if value == "1" else "L_LO", net)
        resolved[key] = net
    return resolved[key]


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Disconnected nets, for the sweep below
released = []

# New registers: the scan twin that the database gives their master, the
# clock, reset and scan enable of the nearest register on the same nets, and
# a place in that register's chain.
scan_master = {}
for cell, (master, _) in old.cells.items():
    inst = db_insts.get(plain(cell))
    if SEQUENTIAL.match(master) and inst is not None:
        scan_master.setdefault(master, inst.getMaster().getName())

def references(cell, pin):
    net = new.cells[cell][1][pin][0]
    found = []
    for other, other_pin in new.loads[net]:
        if other_pin == pin and other != cell and base_name(other) in old_registers:
            inst = db_insts.get(plain(other))
            if inst is not None:
                found.append(inst)
    return found

new_insts = {}
for name in added_registers:
    cell = new_registers[name]
    master, pins = new.cells[cell]
    if master not in scan_master:
        fail(f"no scan twin known for {master}")
    inst = add_instance(scan_master[master], plain(cell))
    new_insts[name] = inst

# Changed pins of existing registers
for cell_base, pin in changed:
    if cell_base == "port":
        fail(f"output {pin} changed, which this ECO does not handle")
    cell, net, _ = new_points[(cell_base, pin)]
    master = new.cells[cell][0]
    if re.search(r"lgcp|RM_", master) or pin in ("CLK", "GATE"):
        fail(f"{cell}/{pin} ({master}) changed, which this ECO does not handle")
    inst = db_insts.get(plain(cell))
    if inst is None:
        old_cells = [c for c in old.cells if base_name(c) == cell_base]
        inst = db_insts.get(plain(old_cells[0])) if len(old_cells) == 1 else None
    if inst is None:
        fail(f"no instance for {cell_base} in the database")
    target = resolve(net)
    iterm = inst.findITerm(pin)
    previous = iterm.getNet()
    if previous is not None and previous.getName() == target.getName():
        continue
    if previous is not None:
        released.append(previous)
    connect(inst, pin, target)

def clock_loads(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


# Data inputs after every new register exists
chains = collections.defaultdict(list)
clock_of = {}
for name in added_registers:
    cell = new_registers[name]
    master, pins = new.cells[cell]
    inst = new_insts[name]
    clock_refs = references(cell, "CLK")
    if not clock_refs:
        fail(f"{cell}: no register of the database shares its clock")
    sinks = [location(ref) for ref in clock_refs]
    for pin, nets in pins.items():
        for pin_bit, bit in Netlist.pin_bits(pin, nets):
            if direction(master, pin_bit) == "OUTPUT":
                connect(inst, pin_bit, state_net(cell, pin_bit))
            elif pin_bit not in ("CLK", "RESET_B", "SET_B"):
                connect(inst, pin_bit, resolve(bit))
    # Place at the middle of its data loads and sources
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        for other in net.getITerms():
            other_inst = other.getInst()
            if other_inst.getName() != inst.getName() and other_inst.getPlacementStatus() in ("PLACED", "LOCKED", "FIRM"):
                points.append(location(other_inst))
    if not points:
        points = sinks
    x = sum(p[0] for p in points) // len(points)
    y = sum(p[1] for p in points) // len(points)
    # The clock of the nearest register whose clock net has room under the
    # fanout limit, since the tree's leaf buffers are not repaired again. A
    # synchronizer's second stage takes its first stage's clock.
    pair = re.match(r"^(.*\.u_sync_[a-z_]+)\.stage([12])$", name)
    if pair and pair.group(2) == "2" and f"{pair.group(1)}.stage1" in clock_of:
        nearest = clock_of[f"{pair.group(1)}.stage1"]
    else:
        needed = 2 if pair else 1
        # The new flops go into the chain after this register, which must
        # not be a synchronizer's first stage: that would feed a second flop.
        room = [ref for ref in clock_refs
                if clock_loads(ref.findITerm("CLK").getNet()) + needed <= args.max_fanout
                and not re.search(r"\.u_sync_[a-z_]+\.stage1", plain(ref.getName()))]
        if not room:
            fail(f"{cell}: every clock net of its clock is at the fanout limit")
        nearest = min(room, key=lambda ref: abs(location(ref)[0] - x) + abs(location(ref)[1] - y))
    clock_of[name] = nearest
    connect(inst, "CLK", nearest.findITerm("CLK").getNet())
    for pin in ("RESET_B", "SET_B"):
        if pin in pins:
            refs = references(cell, pin)
            if not refs:
                fail(f"{cell}: no register of the database shares its {pin}")
            ref = min(refs, key=lambda r: abs(location(r)[0] - x) + abs(location(r)[1] - y))
            connect(inst, pin, ref.findITerm(pin).getNet())
    connect(inst, "SCE", nearest.findITerm("SCE").getNet())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    chains[nearest.getName()].append(name)

# A synchronizer's second stage follows its first
for reference_name in list(chains):
    for name in list(chains[reference_name]):
        match = re.match(r"^(.*\.u_sync_[a-z_]+)\.stage2$", name)
        if not match:
            continue
        first = f"{match.group(1)}.stage1"
        home = [ref for ref, names in chains.items() if first in names]
        if home and home[0] != reference_name:
            chains[reference_name].remove(name)
            chains[home[0]].append(name)
chains = {ref: names for ref, names in chains.items() if names}

# Chain insertion after the nearest register of the same clock. A
# synchronizer's first stage goes just ahead of its second, so no chain ends
# on a first stage.
def scan_successor(inst):
    net = inst.findITerm("Q").getNet()
    frontier = [net]
    found = []
    seen = set()
    while frontier:
        net = frontier.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            other = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = other.getMaster().getName()
            if pin == "SCD":
                found.append(iterm)
            elif iterm.isInputSignal() and re.match(r"^sg13g2_(buf|dlygate)", master):
                frontier.append(other.findITerm("X").getNet())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(bterm)
    return found

def chain_order(names):
    def key(name):
        match = re.match(r"^(.*\.u_sync_[a-z_]+)\.stage([12])", name)
        return (match.group(1), int(match.group(2))) if match else (name, 0)
    return sorted(names, key=key)

inserted = []
insertions = {}
for reference_name, names in chains.items():
    reference = block.findInst(reference_name)
    successors = scan_successor(reference)
    if len(successors) != 1:
        fail(f"{reference_name} has {len(successors)} scan successors, 1 expected")
    successor = successors[0]
    tail_net = successor.getNet()
    for name in chain_order(names):
        inst = new_insts[name]
        connect(inst, "SCD", tail_net)
        tail_net = inst.findITerm("Q").getNet()
        inserted.append(name)
    insertions[plain(reference_name)] = [plain(new_insts[name].getName()) for name in chain_order(names)]
    if isinstance(successor, odb.dbITerm):
        touched.add(successor.getNet().getName())
        successor.disconnect()
        successor.connect(tail_net)
        touched.add(tail_net.getName())
    else:
        fail(f"{reference_name} ends its chain at port {successor.getName()}; insertion there is not handled")
    print(f"eco_netlist: chain: {reference_name} -> {' -> '.join(chain_order(names))} -> "
          f"{successor.getInst().getName()}/SCD")

# The chain report with the new flops in their places
with open(args.chains) as file:
    lines = file.read().split("\n")
chain_of = {}
current = None
for line in lines:
    match = re.match(r"^chain (\d+)\s*$", line)
    if match:
        current = int(match.group(1))
    elif current is not None and line.startswith("  ") and line.strip():
        chain_of[line.strip()] = current
    elif not line.strip():
        current = None
grown = collections.Counter()
report_lines = []
for line in lines:
    report_lines.append(line)
    name = line.strip()
    if line.startswith("  ") and name in insertions:
        report_lines += [f"  {flop}" for flop in insertions[name]]
        grown[chain_of[name]] += len(insertions[name])
missing = set(insertions) - set(chain_of)
if missing:
    fail(f"chain report lists no flop {sorted(missing)}")
for index, line in enumerate(report_lines):
    match = re.match(r"^(\d+)(\s+\d+\s+\S+\s+)(\d+)(.*)$", line)
    if match and int(match.group(1)) in grown and index < 12:
        width = len(match.group(3))
        report_lines[index] = (match.group(1) + match.group(2) +
                               f"{int(match.group(3)) + grown[int(match.group(1))]:<{width}}" + match.group(4))
    match = re.match(r"^flops (\d+) in chains(.*)$", line)
    if match:
        report_lines[index] = f"flops {int(match.group(1)) + sum(grown.values())} in chains{match.group(2)}"
report_lines.append(f"ECO: {sum(grown.values())} flops added to chains {sorted(grown)}")
with open(args.chains_out, "w") as file:
    file.write("\n".join(report_lines) + "\n")

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------

removed_cells = []
destroyed = set()
frontier = [net.getName() for net in released]
while frontier:
    net = block.findNet(frontier.pop())
    if net is None:
        continue
    name = net.getName()
    loads = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
    if loads or list(net.getBTerms()) or net.isSpecial():
        continue
    for iterm in [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]:
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if SEQUENTIAL.match(master) or inst.getMaster().isBlock():
            continue
        if [it for it in inst.getITerms() if it.isOutputSignal() and it.getNet() is not None
                and it.getNet().getName() != name]:
            continue
        for other in inst.getITerms():
            other_net = other.getNet()
            if other_net is not None and not other_net.isSpecial():
                touched.add(other_net.getName())
                if other.isInputSignal():
                    frontier.append(other_net.getName())
        removed_cells.append((inst.getName(), master))
        db_insts.pop(plain(inst.getName()), None)
        odb.dbInst_destroy(inst)
    if not list(net.getITerms()):
        destroyed.add(name)
        db_nets.pop(plain(name), None)
        odb.dbNet_destroy(net)

# ------------------------------------------------------------------------------
# Places of the new gates
# ------------------------------------------------------------------------------

# Each gate starts at the middle of its placed neighbours, repeated so that
# gates between new gates follow them; detailed placement legalizes.
placed = {inst.getName() for inst in block.getInsts() if inst.getPlacementStatus() in ("PLACED", "LOCKED", "FIRM")}
register_names = {inst.getName() for inst in new_insts.values()}
for _ in range(8):
    for inst in added_cells:
        if inst.getName() in register_names:
            continue
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial():
                continue
            for other in net.getITerms():
                other_inst = other.getInst()
                if other_inst.getName() != inst.getName() and other_inst.getName() in placed:
                    points.append(location(other_inst))
        if points:
            inst.setLocation(sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
            inst.setPlacementStatus("PLACED")
            placed.add(inst.getName())
unplaced = [inst.getName() for inst in added_cells if inst.getName() not in placed]
if unplaced:
    fail(f"new cells without placed neighbours: {unplaced}")

odb.write_db(db, args.out)
with open(args.cells, "w") as file:
    file.write("".join(f"{inst.getName()}\n" for inst in added_cells))
with open(args.nets, "w") as file:
    file.write("".join(f"{name}\n" for name in sorted(touched - destroyed)))

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

masters = collections.Counter(inst.getMaster().getName() for inst in added_cells)
report = {
    "registers_added": added_registers,
    "endpoints_changed": [f"{cell}/{pin}" for cell, pin in changed],
    "cells_added": len(added_cells),
    "cells_added_by_master": dict(sorted(masters.items())),
    "cells_removed": [name for name, _ in removed_cells],
    "nets_created": len(created_nets),
    "nets_reused": sorted(reused_nets),
    "chain_insertions": inserted,
}
with open(args.report, "w") as file:
    json.dump(report, file, indent=1)
print(f"eco_netlist: {len(added_cells)} cells added, {len(removed_cells)} removed, "
      f"{len(created_nets)} nets created, {len(reused_nets)} old nets reused")
