import os
import pya

# inputs from klayout -rd: tech (.lyt), layers (.lyp), lefs (space separated), def_file, highlight, out
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(tech), os.path.basename(config.map_file))
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_labels = False
config.produce_lef_labels = False
config.produce_blockages = True
config.produce_placement_blockages = True
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file, options, technology.name)
view.load_layer_props(layers)
view.set_config('text-visible', 'false')
view.set_config('ghost-cells-visible', 'false')
# marked instances, bloated so that a single cell shows at full size
cell = view.cellview(0).cell
layout = view.cellview(0).layout()
marks = layout.layer(pya.LayerInfo(1000, 0))
bloat = round(6 / layout.dbu)
with open(highlight) as boxes:
    for line in boxes:
        x0, y0, x1, y1 = (int(value) for value in line.split())
        cell.shapes(marks).insert(pya.Box(x0, y0, x1, y1).enlarged(bloat, bloat))
if not cell.shapes(marks).is_empty():
    mark = pya.LayerPropertiesNode()
    mark.source = "1000/0@1"
    mark.fill_color = 0xff2020
    mark.frame_color = 0xff2020
    mark.dither_pattern = 0
    view.insert_layer(view.end_layers(), mark)

view.max_hier()
view.zoom_fit()

# the picture follows the die's proportions, 2400 pixels on its long side
box = view.cellview(0).cell.dbbox()
if box.width() > box.height():
    size = (2400, round(2400 * box.height() / box.width()))
else:
    size = (round(2400 * box.width() / box.height()), 2400)
view.save_image(out, *size)
