import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lefdef import load_options  # noqa: E402

options = load_options()
config = options.lefdef_config

# cells, macros and blockages, without the supply mesh and wires
config.produce_special_routing = False
config.produce_routing = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 900, 650)
