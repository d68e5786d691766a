# ----------------------------------------------------------------------------
# layout_image.py : small picture of the routed block
# ----------------------------------------------------------------------------

import os

import pya

# Only Metal2, Metal3 and Metal5 are drawn: the signal wiring fills the
# channels, the Metal5 straps mark the SRAMs, and the TopMetal grid, which
# would cover everything, is left out. The picture also stays small.
SHOWN = {"Metal2.drawing", "Metal3.drawing", "Metal5.drawing"}

view = pya.LayoutView()
view.load_layout(os.environ["LAYOUT_GDS"], True)
view.load_layer_props(os.environ["LAYOUT_LYP"])
view.max_hier()

layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.name in SHOWN
    view.set_layer_properties(layers, node)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image_with_options(os.environ["LAYOUT_PNG"], 960, 660, 0, 1, 0, pya.DBox(), False)
