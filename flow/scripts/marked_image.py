import os
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = os.environ["AFU_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ["AFU_DEF"], options, True)
view.load_layer_props(os.environ["AFU_LAYER_PROPERTIES"])

# MARKS
# Boxes in um from AFU_MARKS, one "x0 y0 x1 y1 name" a line, on a layer of their own. The plain
# picture is drawn by placed_image.py, an input of the frozen placement stage, so it stays as it is.
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marks = layout.layer(pya.LayerInfo(1000, 0, "marks"))
for line in open(os.environ["AFU_MARKS"]):
    x0, y0, x1, y1 = (float(n) for n in line.split()[:4])
    grow = 4.0
    top.shapes(marks).insert(pya.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
props = pya.LayerPropertiesNode()
props.source = "1000/0@1"
props.fill_color = 0xFF2020
props.frame_color = 0xFF2020
props.dither_pattern = 0
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
width, height = 1600, 1150
view.save_image(os.environ["AFU_IMAGE"], width, height)
