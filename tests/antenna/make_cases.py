"""Two small layouts for the strict antenna check, written at run time.

Each holds one transistor gate of 0.2 um2 whose poly reaches a Metal3 plate
of 60 um2 (a cumulative Metal3 ratio of 300 against the limit of 200)
and an n+ diode of 1 um2 on the same net:

- joined: the diode joins the gate's net on Metal1, so it protects every
  layer and the check must pass;
- high: the diode joins the net only through Metal4, so up to Metal3 the
  gate stands unprotected and the check must fail on Metal3, which the
  kit's own deck, counting a diode that any metal joins, lets pass;
- margin: as high with a Metal3 plate of 41 um2, a ratio of about 210,
  which the check lists as standing and passes;
- nested: high's layout as a cell placed at (100, 50) um in the top cell,
  so that the check must give the gate's place in the top cell.

Usage: make_cases.py OUTDIR (writes joined.gds, high.gds, margin.gds and
nested.gds, top cell TOP)
"""
import os
import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
    "Via3": (49, 0), "Metal4": (50, 0),
}


def box(cell, layout, name, x0, y0, x1, y1):
    layer = layout.layer(*LAYERS[name])
    cell.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


def stack(cell, layout, x, y, top):
    """Contact-free via stack at (x, y) from Metal1 up to the layer top."""
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]
    for name in order[: order.index(top) + 1]:
        half = 0.095 if name.startswith("Via") else 0.2
        box(cell, layout, name, x - half, y - half, x + half, y + half)


def write(path, joined, plate_height=6.0, offset=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    if offset is not None:
        holder = top
        top = layout.create_cell("INNER")
        holder.insert(db.DCellInstArray(top.cell_index(), db.DTrans(*offset)))
    # Gate: poly 0.2 um wide across 1 um of active
    box(top, layout, "Activ", 0.0, 0.0, 2.0, 1.0)
    box(top, layout, "GatPoly", 0.9, -0.3, 1.1, 2.0)
    # Poly pad, contact and Metal1 above the field
    box(top, layout, "GatPoly", 0.7, 1.6, 1.3, 2.2)
    box(top, layout, "Cont", 0.92, 1.82, 1.08, 1.98)
    box(top, layout, "Metal1", 0.7, 1.6, 1.3, 2.2)
    # Up to a Metal3 plate 10 um wide
    stack(top, layout, 1.0, 1.9, "Metal3")
    box(top, layout, "Metal3", 0.0, 3.0, 10.0, 3.0 + plate_height)
    box(top, layout, "Metal3", 0.8, 1.7, 1.2, 3.0)
    # Diode: 1 um2 of n+ active with a contact, 4 um to the east
    box(top, layout, "Activ", 4.0, 0.0, 5.0, 1.0)
    box(top, layout, "Cont", 4.42, 0.42, 4.58, 0.58)
    if joined:
        box(top, layout, "Metal1", 0.7, 0.3, 5.0, 0.7)
        box(top, layout, "Metal1", 0.7, 0.3, 1.3, 2.2)
        box(top, layout, "Metal1", 4.2, 0.2, 4.8, 0.8)
    else:
        # Diode up to its own Metal4, which meets the plate's Metal4 only
        box(top, layout, "Metal1", 4.2, 0.2, 4.8, 0.8)
        stack(top, layout, 4.5, 0.5, "Metal4")
        box(top, layout, "Metal4", 4.3, 0.3, 4.7, 5.0)
        stack(top, layout, 4.5, 5.0, "Metal4")
        box(top, layout, "Metal4", 4.3, 3.2, 4.7, 5.2)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "joined.gds"), True)
    write(os.path.join(out, "high.gds"), False)
    write(os.path.join(out, "margin.gds"), False, 4.1)
    write(os.path.join(out, "nested.gds"), False, offset=(100.0, 50.0))


if __name__ == "__main__":
    main()
