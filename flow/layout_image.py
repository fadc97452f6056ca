"""Picture of the routed layout for the README and the run records.

    klayout -zz -r flow/layout_image.py -rd gds=build/ric/6_final.gds -rd out=runs/layout.png
"""

import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

view = pya.LayoutView()
view.load_layout(gds, False)  # noqa: F821, set by -rd
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# Cell interiors and the supply layers hide the routing, so only M2 to M7 and
# nothing else is drawn.
colours = {20: 0x3050c0, 30: 0xc03030, 40: 0x30a040, 50: 0xe08020, 60: 0x8040b0, 70: 0x20a0b0}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    number = properties.source_layer
    properties.visible = number in colours and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = colours[number]
        properties.frame_color = colours[number]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 1600, 440)  # noqa: F821
