import os
import tempfile

import pya

# fill colour of each unit, in the order of the legend
colours = {
    "ports_and_hashes": 0x1f77b4,
    "filters": 0x17becf,
    "ternary_table": 0x9467bd,
    "slices_0_and_1": 0x2ca02c,
    "slices_2_and_3": 0x98df8a,
    "merge_units": 0xff7f0e,
    "ring_node_and_registers": 0xd62728,
    "clock_tree": 0xffd700,
    "crossbars_and_top_level": 0x7f7f7f,
    "macro": 0x404040,
    "notch": 0xbbbbbb,
    "die": 0x000000,
}
hollow = {"macro", "notch", "die"}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(os.environ.get("TOP", "lpm"))
layers = {name: layout.layer(100 + index, 0) for index, name in enumerate(colours)}
with open(os.environ["BOXES"]) as boxes:
    for line in boxes:
        name, *corners = line.split()
        top.shapes(layers[name]).insert(pya.Box(*[int(value) for value in corners]))

# the view draws a file, so the picture goes through a scratch GDS
scratch = tempfile.NamedTemporaryFile(suffix=".gds")
layout.write(scratch.name)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch.name, True)
view.max_hier()
styles = {"%d/0" % (100 + index): name for index, name in enumerate(colours)}
position = view.begin_layers()
while not position.at_end():
    node = position.current().dup()
    name = styles[node.source.split("@")[0]]
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 1 if name in hollow else 0
    node.width = 2 if name in hollow else 0
    view.set_layer_properties(position, node)
    position.next()
view.zoom_fit()
view.save_image(os.environ["PNG"], 1000, 720)
