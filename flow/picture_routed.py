import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lefdef import LEF_FOLDER, load_options  # noqa: E402

options = load_options()
config = options.lefdef_config

# signal wires on M2 to M7 over the cell and macro outlines, without the supply mesh
config.produce_special_routing = False
config.produce_routing = True
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
layout = pya.Layout()
layout.read(os.environ["DEF"], options)
# macro outlines from the LEF size, since the macro cells come without shapes
size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", open(LEF_FOLDER + "fakeram_256x128.lef").read())
macro_box = pya.Box(0, 0, round(float(size.group(1)) / layout.dbu), round(float(size.group(2)) / layout.dbu))
macros = [instance.trans * macro_box for instance in layout.top_cell().each_inst()
          if instance.cell.name.startswith("fakeram")]
shown = {"M2", "M3", "M4", "M5", "M6", "M7", "OUTLINE"}
for index in list(layout.layer_indexes()):
    if layout.get_info(index).name not in shown:
        layout.delete_layer(index)

# a flat copy with the top cell's wires and the macro outlines
top = layout.top_cell()
picture = pya.Layout()
picture.dbu = layout.dbu
picture_top = picture.create_cell(top.name)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name != "OUTLINE":
        picture_top.shapes(picture.layer(info)).insert(top.shapes(index))
outline = picture.layer(pya.LayerInfo(255, 0, "OUTLINE"))
for box in macros:
    picture_top.shapes(outline).insert(box)
picture_top.shapes(outline).insert(top.bbox())
layout = picture

# one colour a layer, lower layers drawn first
colours = {"OUTLINE": 0x000000, "M2": 0x4060c0, "M3": 0x40a040, "M4": 0xc08030, "M5": 0xc04040, "M6": 0x9040b0,
           "M7": 0x30a0a0}
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name, colour in colours.items():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name:
            continue
        properties = pya.LayerProperties()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if name == "OUTLINE" else 0
        properties.transparent = name != "OUTLINE"
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 1200, 860)
