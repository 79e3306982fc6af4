# Layout picture from a DEF

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
lef_paths = sys.argv[3:]

# Read the DEF with its LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = True
print(f"picture: reading {def_path}")
view = lay.LayoutView()
view.load_layout(def_path, options, True)

# Draw every layer, cells two levels deep
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 2
view.add_missing_layers()
view.zoom_fit()
view.save_image(png_path, 1200, 900)
print(f"picture: wrote {png_path}")
