# ==============================================================================
# compare_capture.py -- captured scan state compared between SDF corners
# ==============================================================================

import argparse
import re
import sys

LINE = re.compile(r"^(g[0-3]|test_clk) ([01xz]) (\S+)$")
SHOWN = 10

parser = argparse.ArgumentParser()
parser.add_argument("states", nargs="+", metavar="CORNER=FILE")
arguments = parser.parse_args()


def fail(message):
    print(f"SCAN CAPTURE FAIL: {message}")
    sys.exit(1)


# Captured state of each corner
corners = []
states = {}
groups = {}
for entry in arguments.states:
    if "=" not in entry:
        fail(f"'{entry}' is not CORNER=FILE")
    corner, path = entry.split("=", 1)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no captured state for the {corner} corner ({error})")
    state = {}
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            fail(f"{path}, line {number} not read: '{line}'")
        group, value, name = match.groups()
        if name in state:
            fail(f"{path} lists {name} twice")
        state[name] = value
        if groups.setdefault(name, group) != group:
            fail(f"{name} is in {groups[name]} at one corner and {group} at another")
    if not state:
        fail(f"{path} holds no flop")
    corners.append(corner)
    states[corner] = state

if len(corners) < 2:
    fail("two corners at least are needed")

# Same flops everywhere
reference = corners[0]
for corner in corners[1:]:
    missing = sorted(set(states[reference]) ^ set(states[corner]))
    if missing:
        fail(f"{len(missing)} flops are listed at one of {reference} and {corner} only, first {missing[0]}")

# Flop by flop
differ = []
unknown = 0
for name in sorted(states[reference]):
    values = [states[corner][name] for corner in corners]
    if len(set(values)) > 1:
        differ.append((name, values))
    elif values[0] not in "01":
        unknown += 1

# An unknown value is compared like any other: it must be unknown at every
# corner. The SRAM models drive X while the memories are idle in test mode,
# so their read registers and what these feed capture X.
names = " and ".join(corners)
print(f"capture state, {names}: {len(states[reference])} flops, {unknown} unknown at every corner, "
      f"{len(differ)} differ")
for name, values in differ[:SHOWN]:
    print(f"  {name} ({groups[name]}): " + ", ".join(f"{value} {corner}" for corner, value in zip(corners, values)))
if differ:
    fail(f"{len(differ)} flops capture differently at {names}")
print(f"SCAN CAPTURE PASS: {names} capture the same state")
