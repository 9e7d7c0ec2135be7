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
# AFU_IMAGE_SIZE: width and height in pixels, for a layout of another aspect (the row).
width, height = (int(n) for n in os.environ.get("AFU_IMAGE_SIZE", "1600 1150").split())
view.save_image(os.environ["AFU_IMAGE"], width, height)
