"""Antenna rule on a GDS, counting a driver or diode only through the metal that joins it.

The kit's antenna deck counts a gate as protected when any metal joins a
diffusion to it, however high, and signoff's antenna check reads only the
LEF of a hardened block. This check runs a copy of the kit's deck, written
at run time into OUTDIR, in which a layer's area counts for a gate unless a
diffusion (a driver's drain or a diode) of over 0.16 um2 joins the gate
through that layer or those below it, and every gate is held to the ratio
without a diode (Ant.b and Ant.d). It reads the whole GDS, the metal and
gates inside the SRAMs included.

A cumulative metal ratio (Ant.b) above the limit of 200 and up to 220 may
stand; each one is listed. Any item of another rule, or a ratio above 220,
fails the check. A deck that the substitutions do not change as expected,
a KLayout run that fails or a report that cannot be read fails it too.

Usage:
  check_antenna_strict.py GDS TOP OUTDIR [--threads N] [--odb ODB]

With --odb, each gate's location is matched to the instance of the routed
database that holds it (openroad is run for that).
"""
import argparse
import os
import re
import subprocess
import sys

DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
LIMIT = 200.0
MAY_STAND = 220.0

# Each substitution of the strict copy and the number of lines it must change
SUBSTITUTIONS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
]


def write_deck(outdir):
    decks = os.path.join(os.environ["PDK_ROOT"], DECKS)
    source = os.path.join(decks, "antenna.drc")
    with open(source) as handle:
        lines = handle.read().split("\n")
    changed = [0] * (len(SUBSTITUTIONS) + 1)
    out = []
    for line in lines:
        new = line
        for index, (pattern, replacement, _) in enumerate(SUBSTITUTIONS):
            new, count = re.subn(pattern, replacement, new)
            changed[index] += count
        if re.match(r"^ *script_dir = ", new):
            new = "script_dir = '%s'" % decks
            changed[-1] += 1
        out.append(new)
    wanted = [count for _, _, count in SUBSTITUTIONS] + [1]
    if changed != wanted:
        sys.exit("check-antenna-strict: FAIL, the kit's antenna deck changed: "
                 "substitutions made %s, expected %s" % (changed, wanted))
    deck = os.path.join(outdir, "strict.drc")
    with open(deck, "w") as handle:
        handle.write("\n".join(out))
    return deck


def top_transforms(database, cell_id, top_name, depth=0):
    """Every transformation from a report cell into the top cell."""
    cell = database.cell_by_id(cell_id)
    if cell.name() == top_name:
        return [None]
    if depth > 32:
        raise RuntimeError("report cell hierarchy deeper than 32 at %s" % cell.name())
    found = []
    for reference in cell.each_reference():
        for parent in top_transforms(database, reference.parent_cell_id, top_name, depth + 1):
            found.append(reference.trans if parent is None else parent * reference.trans)
    if not found:
        raise RuntimeError("report cell %s has no path to %s" % (cell.name(), top_name))
    return found


def read_report(path, top_name):
    import klayout.db as db
    import klayout.rdb as rdb

    database = rdb.ReportDatabase("strict")
    database.load(path)
    items = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name().strip("'")
        values = {}
        shape = None
        for value in item.each_value():
            text = value.to_s()
            if value.is_float():
                if value.tag_id == 0:
                    raise RuntimeError("untagged value %r in item of %s" % (text, category))
                values[database.tag_name(value.tag_id)] = value.float()
            elif value.is_polygon():
                shape = value.polygon()
            elif value.is_box():
                shape = db.DPolygon(value.box())
            elif value.is_edge_pair():
                shape = value.edge_pair().polygon(0)
            else:
                raise RuntimeError("unparsed value %r in item of %s" % (text, category))
        if shape is None:
            raise RuntimeError("item of %s has no shape" % category)
        for trans in top_transforms(database, item.cell_id(), top_name):
            box = (shape if trans is None else shape.transformed(trans)).bbox()
            items.append((category, box, values))
    return items


def ratio_of(category, values):
    """The cumulative ratio that an Ant.b or Ant.d item breaks, else None."""
    match = re.match(r"^Ant\.([bd])_(\w+)$", category)
    if not match:
        return None
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
    names = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
             "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
             "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
             "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
             "TopVia2": "sum_v1_tv2"}
    layer = match.group(2)
    if layer not in layers + vias:
        raise RuntimeError("unknown layer in category %s" % category)
    name = names[layer]
    if name not in values:
        raise RuntimeError("item of %s has no value %s" % (category, name))
    return values[name]


def instances_at(odb, points, outdir):
    """Instance of the routed database that holds each point (um)."""
    listing = os.path.join(outdir, "points.txt")
    with open(listing, "w") as handle:
        for x, y in points:
            handle.write("%.3f %.3f\n" % (x, y))
    script = os.path.join(outdir, "instances.tcl")
    result = os.path.join(outdir, "instances.txt")
    with open(script, "w") as handle:
        handle.write("""read_db {%s}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set in [open {%s}]
set out [open {%s} w]
while {[gets $in line] >= 0} {
  lassign $line x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set names {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      lappend names [$inst getName]
    }
  }
  puts $out [expr {[llength $names] ? [join $names ,] : "-"}]
}
close $out
""" % (odb, listing, result))
    subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script],
                   check=True, stdout=subprocess.DEVNULL)
    with open(result) as handle:
        names = handle.read().split("\n")[: len(points)]
    if len(names) != len(points):
        raise RuntimeError("instance lookup gave %d names for %d points" % (len(names), len(points)))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("outdir")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--odb")
    args = parser.parse_args()
    args.gds = os.path.abspath(args.gds)
    args.outdir = os.path.abspath(args.outdir)
    if args.odb:
        args.odb = os.path.abspath(args.odb)

    os.makedirs(args.outdir, exist_ok=True)
    if not os.path.isfile(args.gds):
        sys.exit("check-antenna-strict: FAIL, no GDS at %s" % args.gds)
    deck = write_deck(args.outdir)
    report = os.path.join(args.outdir, "antenna.lyrdb")
    log = os.path.join(args.outdir, "klayout.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", "input=%s" % args.gds, "-rd",
               "topcell=%s" % args.top, "-rd", "report=%s" % report, "-rd",
               "threads=%d" % args.threads, "-rd", "log=%s" % log + ".deck"]
    with open(log, "w") as handle:
        run = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not os.path.isfile(report):
        sys.exit("check-antenna-strict: FAIL, KLayout ended with %d (log %s)" % (run.returncode, log))
    with open(log) as handle:
        text = handle.read()
    if "Starting cumulative antenna ratio calculations" not in text:
        sys.exit("check-antenna-strict: FAIL, the deck did not reach its ratio rules (log %s)" % log)

    try:
        items = read_report(report, args.top)
    except Exception as error:
        sys.exit("check-antenna-strict: FAIL, report %s not read: %s: %s" % (report, type(error).__name__, error))

    # One line per gate: the first layer where it breaks and its worst ratio
    gates = {}
    for category, box, values in items:
        key = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
        ratio = ratio_of(category, values)
        gate = gates.setdefault(key, {"categories": [], "metal": None, "other": []})
        gate["categories"].append(category)
        if category.startswith("Ant.b_"):
            if gate["metal"] is None or ratio > gate["metal"][1]:
                gate["metal"] = (category[6:], ratio)
            order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
            if "first" not in gate or order.index(category[6:]) < order.index(gate["first"]):
                gate["first"] = category[6:]
        else:
            gate["other"].append(category if ratio is None else "%s %.1f" % (category, ratio))

    keys = sorted(gates)
    names = ["-"] * len(keys)
    if args.odb and keys:
        centres = [((k[0] + k[2]) / 2, (k[1] + k[3]) / 2) for k in keys]
        names = instances_at(args.odb, centres, args.outdir)

    failed = 0
    standing = 0
    lines = []
    for key, name in zip(keys, names):
        gate = gates[key]
        verdict = "FAIL"
        if gate["metal"] is not None and not gate["other"] and gate["metal"][1] <= MAY_STAND:
            verdict = "STANDS"
            standing += 1
        else:
            failed += 1
        metal = "-"
        if gate["metal"] is not None:
            metal = "%.1f (%s, first over %g on %s)" % (gate["metal"][1], gate["metal"][0], LIMIT, gate["first"])
        lines.append("%-6s gate at (%.2f, %.2f) in %s: metal ratio %s%s" % (
            verdict, (key[0] + key[2]) / 2, (key[1] + key[3]) / 2, name, metal,
            "; also " + ", ".join(gate["other"]) if gate["other"] else ""))

    with open(os.path.join(args.outdir, "gates.txt"), "w") as handle:
        handle.write("\n".join(lines) + ("\n" if lines else ""))
    for line in lines:
        print(line)
    worst = max([g["metal"][1] for g in gates.values() if g["metal"] is not None], default=0.0)
    print("check-antenna-strict: %d report items on %d gates; %d over the limit of %g that may "
          "stand (up to %g), %d failing; worst metal ratio %.1f" % (
              len(items), len(gates), standing, LIMIT, MAY_STAND, failed, worst))
    if failed:
        print("check-antenna-strict: FAIL, %d gates of %s" % (failed, args.gds))
        return 1
    print("check-antenna-strict: PASS, %s" % args.gds)
    return 0


if __name__ == "__main__":
    sys.exit(main())
