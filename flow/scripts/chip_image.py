# ==============================================================================
# chip_image.py -- PNG of the chip's final GDS, rendered by KLayout
# ==============================================================================

import argparse
import os
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--max-kb", type=int, default=300)
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Fill and the layers below Metal5 hidden, so pads, supply ring, straps and
# the block's outline stay readable
shown = {"Metal5", "TopMetal1", "TopMetal2", "TopVia2", "EdgeSeal", "Passiv", "prBoundary"}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    props.visible = props.source_datatype != 22 and props.name.split(".")[0] in shown
    view.set_layer_properties(node, props)
    node.next()

view.save_image(args.png, args.width, args.width)
size_kb = os.path.getsize(args.png) / 1024
print(f"chip_image: {args.png}, {size_kb:.0f} kB")
if size_kb > args.max_kb:
    raise SystemExit(f"chip_image: {args.png} is {size_kb:.0f} kB, over {args.max_kb} kB")
