"""Layout picture of a stage's DEF for the run records: python layout_image.py DEF PNG [LEF...]

With FRD_IMAGE_BOX="x0 y0 x1 y1" (um) the picture shows that window of the layout only.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
# LEF paths would count from the DEF's folder
lefs = [os.path.abspath(path) for path in sys.argv[3:]]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.produce_regions = True

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell outlines, hollow, and the upper layers show the placement and the grid
keep = ("M5", "M6", "M7", "M8", "OUTLINE")
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = properties.source_name
    properties.visible = any(layer in str(name) for layer in keep)
    properties.dither_pattern = 1
    view.set_layer_properties(node, properties)
    node.next()

box = view.cellview(0).layout().top_cell().dbbox()
window = os.environ.get("FRD_IMAGE_BOX")
if window:
    box = db.DBox(*[float(value) for value in window.split()])
    view.zoom_box(box)
else:
    view.zoom_fit()
view.save_image(picture, 900, int(900 * box.height() / box.width()))
