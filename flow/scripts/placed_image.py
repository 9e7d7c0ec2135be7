import os
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = os.environ["AFU_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ["AFU_DEF"], options, True)
view.load_layer_props(os.environ["AFU_LAYER_PROPERTIES"])
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["AFU_IMAGE"], 1600, 1150)
