import os
import sys

import klayout.db as db
import klayout.lay as lay

# USAGE: layout_picture.py DEF PNG [LEF ...]
def_file, png_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# The M8 and M9 power straps would hide the placement, so they are left out.
hidden = ("M8", "M9", "V7", "V8")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source.split(" ")[0].split(".")[0] in hidden:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
# MARK_BOXES names a file of "x1 y1 x2 y2" lines in um, drawn as red outlines (the spare groups).
marks = os.environ.get("MARK_BOXES", "")
if marks:
    cellview = view.cellview(view.active_cellview_index)
    layout = cellview.layout()
    mark_layer = layout.layer(db.LayerInfo(10000, 0, "MARK"))
    top = cellview.cell
    with open(marks) as mark_file:
        for line in mark_file:
            if line.strip():
                x1, y1, x2, y2 = [float(value) for value in line.split()]
                for edge in (db.DBox(x1, y1, x2, y1 + 0.6), db.DBox(x1, y2 - 0.6, x2, y2),
                             db.DBox(x1, y1, x1 + 0.6, y2), db.DBox(x2 - 0.6, y1, x2, y2)):
                    top.shapes(mark_layer).insert(edge)
    properties = lay.LayerPropertiesNode()
    properties.source = "10000/0@1"
    properties.fill_color = 0xff0000
    properties.frame_color = 0xff0000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# PICTURE_BOX, "x1 y1 x2 y2" in um, shows a part of the die instead of the whole.
box = os.environ.get("PICTURE_BOX", "").split()
if box:
    view.zoom_box(db.DBox(*[float(value) for value in box]))
else:
    view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png_file, 1200, 820)
