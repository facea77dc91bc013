# ==============================================================================
# eco_image.py -- PNG of the ECO's area in the block's GDS
# ==============================================================================

import argparse
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--layers", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--margin", type=float, default=15.0)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

boxes = []
with open(args.cells) as file:
    for line in file:
        name, *coordinates = line.split()
        boxes.append(db.DBox(*map(float, coordinates)))
if not boxes:
    raise SystemExit("eco_image: no cells in " + args.cells)

view = lay.LayoutView()
index = view.load_layout(args.gds, True)
layout = view.cellview(index).layout()
view.load_layer_props(args.layers)

# The new and moved cells outlined on a layer of their own
marker = layout.layer(db.LayerInfo(1000, 0, "ECO cells"))
top = layout.top_cell()
area = db.DBox()
for box in boxes:
    top.shapes(marker).insert(box)
    area += box
view.add_missing_layers()
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    if props.source_layer == 1000:
        props.fill_color = 0x0050ff
        props.frame_color = 0x0030a0
        props.dither_pattern = 0
        props.width = 2
    elif props.source_datatype != 0 or not any(props.name.startswith(key) for key in ("Metal2", "Metal3")):
        # Fill, the lower layers and the straps hidden, so the cells' wiring reads
        props.visible = False
    else:
        props.fill_color = 0xc8c8c8
        props.frame_color = 0xb0b0b0
    view.set_layer_properties(node, props)
    node.next()

side = max(area.width(), area.height()) / 2 + args.margin
centre = area.center()
view.max_hier()
view.zoom_box(db.DBox(centre.x - side, centre.y - side, centre.x + side, centre.y + side))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(args.png, args.width, args.width)
