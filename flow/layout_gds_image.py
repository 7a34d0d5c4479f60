# ============================================================================
# layout_gds_image.py : picture of the final GDS for the README
# ============================================================================
import os

import pya

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_GDS"], 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 900, 580)
