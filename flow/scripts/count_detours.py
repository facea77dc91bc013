# ==============================================================================
# count_detours.py -- nets routed far longer than their pin box
# ==============================================================================

import argparse
import collections
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb_file")
parser.add_argument("bound", nargs="?", type=int, default=0)
parser.add_argument("--source", choices=("auto", "wires", "guides"), default="auto")
parser.add_argument("--factor", type=float, default=3.0)
parser.add_argument("--margin", type=float, default=100.0)
parser.add_argument("--worst", type=int, default=30)
parser.add_argument("--bin", type=float, default=250.0)
args = parser.parse_args()


def fail(message):
    print(f"count_detours: FAIL: {message}")
    sys.exit(2)


# Database
if not os.path.isfile(args.odb_file):
    fail(f"no database {args.odb_file}")
db = odb.dbDatabase.create()
odb.read_db(db, args.odb_file)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"no block in {args.odb_file}")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()

nets = [net for net in block.getNets()
        if net.getSigType() in ("SIGNAL", "CLOCK") and not net.isSpecial()]

source = args.source
if source == "auto":
    source = "wires" if any(net.getWire() for net in nets) else "guides"
print(f"count_detours: {args.odb_file}")
print(f"count_detours: lengths from {source}, bound length > {args.factor:g} x HPWL + {args.margin:g} um")


# Pin positions
def pin_points(net):
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            box = iterm.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        points.append((x, y))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return points


# Routed length
# A guide is one global-route cell wide, so its long side less its short
# side is the segment it carries between cell centres, and a via guide adds
# nothing.
def guide_length(net):
    length = 0
    for guide in net.getGuides():
        box = guide.getBox()
        length += max(box.dx(), box.dy()) - min(box.dx(), box.dy())
    return length, len(net.getGuides()) > 0


def wire_length(net):
    wire = net.getWire()
    if wire is None:
        return 0, False
    return wire.getLength(), True


route_length = guide_length if source == "guides" else wire_length

# Nets over the bound
checked = 0
unrouted = []
detours = []
for net in nets:
    points = pin_points(net)
    if len(points) < 2:
        continue
    checked += 1
    length, routed = route_length(net)
    if not routed:
        unrouted.append(net.getName())
        continue
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    length /= dbu
    limit = args.factor * hpwl + args.margin
    if length > limit:
        centre = ((max(xs) + min(xs)) / 2 / dbu, (max(ys) + min(ys)) / 2 / dbu)
        detours.append((length - limit, length, hpwl, centre, net.getName()))

if checked == 0 or len(unrouted) == checked:
    fail(f"no {source} on any of {checked} signal nets")

# Summary
print(f"count_detours: {len(detours)} of {checked} signal nets over the bound")
if unrouted:
    print(f"count_detours: {len(unrouted)} nets without {source}, first {unrouted[0]}")

# Worst nets
detours.sort(reverse=True)
if detours:
    print()
    print(f"{'net':<48} {'length':>9} {'HPWL':>8} {'ratio':>6} {'x':>8} {'y':>8}")
for excess, length, hpwl, (x, y), name in detours[:args.worst]:
    ratio = length / hpwl if hpwl > 0 else float("inf")
    print(f"{name[-48:]:<48} {length:9.1f} {hpwl:8.1f} {ratio:6.1f} {x:8.1f} {y:8.1f}")

# Location histogram
bins = collections.Counter((int(x // args.bin), int(y // args.bin)) for _, _, _, (x, y), _ in detours)
if bins:
    print()
    print(f"{'x um':>13} {'y um':>13} {'nets':>6}")
for (column, row), count in sorted(bins.items(), key=lambda item: (-item[1], item[0])):
    x0, y0 = column * args.bin, row * args.bin
    print(f"{x0:6.0f}-{x0 + args.bin:<6.0f} {y0:6.0f}-{y0 + args.bin:<6.0f} {count:6d}")

if len(detours) > args.bound:
    print(f"count_detours: FAIL: {len(detours)} nets over the bound, {args.bound} allowed")
    sys.exit(1)
print(f"count_detours: PASS: {len(detours)} nets over the bound, {args.bound} allowed")
