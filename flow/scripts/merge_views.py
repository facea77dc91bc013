#!/usr/bin/env python3
"""Merge the per-mode timing views of iboc_core into one Liberty per corner.

The chip reads one Liberty view of the core for each corner, in every mode,
while write_timing_model writes one model for one set of constraints. The
core's view is therefore written once per mode (func, shift, capture), each
from that mode's own SDC, and this script joins the models of one corner:

- every pin keeps the timing groups of every mode, each under a 'when'
  condition on the mode pins (--when MODE=EXPR), so that the chip's case
  analysis on test_mode and scan_en leaves only the arcs of its own mode;
  without a condition, arcs that are the same in two modes are written once;
- a clock pin's clock-tree path arcs (its insertion delay) come from the
  first mode that gives them, in the order of the command line;
- a pin's capacitance is the largest of the modes;
- lookup-table templates are renamed per mode, so that equal names with
  different indices cannot clash.
- each pin's timing groups are sorted by their text, since
  write_timing_model gives some pins' arcs in a varying order.

The script stops on anything that it does not expect: pins that differ in
direction or in presence, a missing cell, or unbalanced braces.

    merge_views.py --name iboc_core_slow --out OUT.lib \
        --when func='!test_mode' --when shift='test_mode & scan_en' ... \
        func=A.lib shift=B.lib ...
"""

import argparse
import re
import sys


class Group:
    """A Liberty group: a header line, and children (lines or groups)."""

    def __init__(self, header):
        self.header = header
        self.items = []

    def kind(self):
        match = re.match(r'\s*([A-Za-z_]+)\s*\(', self.header)
        return match.group(1) if match else ""

    def arg(self):
        match = re.match(r'\s*[A-Za-z_]+\s*\(\s*"?([^")]*)"?\s*\)', self.header)
        return match.group(1) if match else ""

    def groups(self, kind=None):
        return [item for item in self.items
                if isinstance(item, Group) and (kind is None or item.kind() == kind)]

    def text(self):
        lines = [self.header]
        for item in self.items:
            lines.append(item.text() if isinstance(item, Group) else item)
        lines.append(self.footer)
        return "\n".join(lines)


def parse(path):
    root = Group("")
    stack = [root]
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            stripped = line.strip()
            if stripped.endswith("{"):
                group = Group(line)
                stack[-1].items.append(group)
                stack.append(group)
            elif stripped == "}":
                if len(stack) == 1:
                    sys.exit(f"merge_views: {path}:{number}: unbalanced closing brace")
                stack[-1].footer = line
                stack.pop()
            else:
                stack[-1].items.append(line)
    if len(stack) != 1:
        sys.exit(f"merge_views: {path}: {len(stack) - 1} groups left open")
    libraries = root.groups("library")
    if len(libraries) != 1:
        sys.exit(f"merge_views: {path}: one library group expected, found {len(libraries)}")
    return libraries[0]


def attribute(group, key):
    for item in group.items:
        if isinstance(item, str):
            match = re.match(r'\s*' + key + r'\s*:\s*(.*?)\s*;?\s*$', item)
            if match:
                return match.group(1)
    return None


def pins(cell):
    """Every pin of the cell by name, including those inside buses."""
    found = {}
    for group in cell.groups():
        if group.kind() == "pin":
            found[group.arg()] = group
        elif group.kind() == "bus":
            for pin in group.groups("pin"):
                found[pin.arg()] = pin
    return found


def rename_templates(group, prefix, names):
    """Rename every reference to a template of this model."""
    pattern = re.compile(r'\b(' + "|".join(re.escape(name) for name in names) + r')\b')

    def visit(node):
        node.header = pattern.sub(lambda m: prefix + m.group(1), node.header)
        for item in node.items:
            if isinstance(item, Group):
                visit(item)
    if names:
        visit(group)


def canonical(group, mode):
    """A timing group's text without indentation and without the mode's
    template prefix, to find equal arcs."""
    text = "\n".join(line.strip() for line in group.text().splitlines())
    return re.sub(r'\b' + re.escape(mode) + r'_', '', text)


def condition_pins(expr):
    return set(re.findall(r'[A-Za-z_][A-Za-z0-9_\[\]]*', expr))


def is_tree_arc(timing):
    kind = attribute(timing, "timing_type") or ""
    return kind in ("min_clock_tree_path", "max_clock_tree_path")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True, help="library name of the merged view")
    parser.add_argument("--out", required=True)
    parser.add_argument("--when", action="append", default=[],
                        help="MODE=EXPR, the condition of the mode's arcs")
    parser.add_argument("views", nargs="+", help="MODE=FILE, the first mode leads")
    args = parser.parse_args()

    conditions = {}
    for item in args.when:
        if "=" not in item:
            sys.exit(f"merge_views: --when MODE=EXPR expected, got {item}")
        mode, expr = item.split("=", 1)
        conditions[mode] = expr

    models = []
    for view in args.views:
        if "=" not in view:
            sys.exit(f"merge_views: MODE=FILE expected, got {view}")
        mode, path = view.split("=", 1)
        library = parse(path)
        cells = library.groups("cell")
        if len(cells) != 1:
            sys.exit(f"merge_views: {path}: one cell expected, found {len(cells)}")
        templates = [group.arg() for group in library.groups("lu_table_template")]
        rename_templates(library, mode + "_", templates)
        models.append((mode, path, library, cells[0]))
    modes = [mode for mode, _, _, _ in models]
    if conditions and set(conditions) != set(modes):
        sys.exit(f"merge_views: conditions for {sorted(conditions)}, models of {sorted(modes)}")
    conditioned = 0
    for mode, _, _, cell in models:
        if mode not in conditions:
            continue
        for pin in pins(cell).values():
            for timing in pin.groups("timing"):
                if is_tree_arc(timing):
                    continue
                if attribute(timing, "when") is not None:
                    sys.exit(f"merge_views: {mode}: pin {pin.arg()} has a condition already")
                indent = "  " + timing.header[:len(timing.header) - len(timing.header.lstrip())]
                timing.items.insert(0, f'{indent}when : "{conditions[mode]}";')
                conditioned += 1

    lead_mode, lead_path, lead, lead_cell = models[0]
    lead_pins = pins(lead_cell)
    names = set(lead_pins)
    for mode, path, _, cell in models[1:]:
        other = set(pins(cell))
        if other != names:
            sys.exit(f"merge_views: {path} ({mode}) differs from {lead_path} in its pins: "
                     f"{sorted(other ^ names)}")

    # Templates of every model, after the lead's own
    position = max(index for index, item in enumerate(lead.items)
                   if isinstance(item, Group) and item.kind() == "lu_table_template")
    extra = []
    for _, _, library, _ in models[1:]:
        extra.extend(library.groups("lu_table_template"))
    lead.items[position + 1:position + 1] = extra

    for mode, expr in conditions.items():
        for name in condition_pins(expr):
            if name not in lead_pins or attribute(lead_pins[name], "direction") != "input":
                sys.exit(f"merge_views: the condition of {mode} names {name}, not an input pin")

    added = 0
    for name, pin in lead_pins.items():
        direction = attribute(pin, "direction")
        seen = {canonical(timing, lead_mode) for timing in pin.groups("timing")}
        has_tree = any(is_tree_arc(timing) for timing in pin.groups("timing"))
        capacitance = attribute(pin, "capacitance")
        for mode, path, _, cell in models[1:]:
            other = pins(cell)[name]
            if attribute(other, "direction") != direction:
                sys.exit(f"merge_views: pin {name} is {direction} in {lead_mode}, "
                         f"{attribute(other, 'direction')} in {mode}")
            other_cap = attribute(other, "capacitance")
            if other_cap is not None and (capacitance is None or float(other_cap) > float(capacitance)):
                capacitance = other_cap
            other_tree = False
            for timing in other.groups("timing"):
                if is_tree_arc(timing):
                    other_tree = True
                    if has_tree:
                        continue
                key = canonical(timing, mode)
                if key in seen:
                    continue
                seen.add(key)
                pin.items.append(timing)
                added += 1
            has_tree = has_tree or other_tree
        if capacitance is not None:
            for index, item in enumerate(pin.items):
                if isinstance(item, str) and re.match(r'\s*capacitance\s*:', item):
                    indent = item[:len(item) - len(item.lstrip())]
                    pin.items[index] = f"{indent}capacitance : {capacitance};"

    # Arcs in a fixed order
    for pin in lead_pins.values():
        slots = [index for index, item in enumerate(pin.items)
                 if isinstance(item, Group) and item.kind() == "timing"]
        ordered = sorted((pin.items[index] for index in slots),
                         key=lambda timing: "\n".join(line.strip() for line in timing.text().splitlines()))
        for index, timing in zip(slots, ordered):
            pin.items[index] = timing

    lead.header = re.sub(r'library\s*\(\s*[^)]*\)', f"library ({args.name})", lead.header)
    with open(args.out, "w") as handle:
        handle.write(f"/* Generated by flow/scripts/merge_views.py from the modes "
                     f"{', '.join(mode for mode, _, _, _ in models)} */\n")
        handle.write(lead.text() + "\n")
    print(f"merge_views: {args.out}: {len(lead_pins)} pins, {added} timing groups "
          f"added to the {lead_mode} model from {', '.join(m for m, _, _, _ in models[1:])}, "
          f"{conditioned} under a mode condition")


if __name__ == "__main__":
    main()
