# ==============================================================================
# layout_image.py -- PNG of an iboc_core DEF, rendered by KLayout
# ==============================================================================

import argparse
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--layers", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

# DEF with its LEFs
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK"

view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.load_layer_props(args.layers)
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell rows and lower metals hidden, so macros, blockages, pins and the
# upper grid stay readable
hidden = ("Metal1", "Metal2", "Metal3", "Metal4", "Via", "Cont", "Activ", "GatPoly", "NWell", "pSD", "nSD")
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    props.visible = not any(key in props.name for key in hidden)
    view.set_layer_properties(node, props)
    node.next()

view.save_image(args.png, args.width, args.width)
