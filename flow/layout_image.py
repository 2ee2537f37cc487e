import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "/lef/sky130_fd_sc_hd.tlef",
    platform + "/lef/sky130_fd_sc_hd_merged.lef",
    os.environ["SRAM_LEF"],
]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(os.environ["LAYOUT_DEF"], options, True)
view.load_layer_props(platform + "/sky130hd.lyp")
view.add_missing_layers()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")

# The grid would hide the cells, so only the cells' outlines below the top level are drawn.
shown = ("OUTLINE",)
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    source = properties.source
    properties.visible = any(name in source or name in properties.name for name in shown)
    if "OUTLINE" in source:
        properties.fill_color = 0x3050c0
        properties.frame_color = 0x3050c0
        properties.dither_pattern = 1
        properties.width = 0
    view.set_layer_properties(layers, properties)
    layers.next()

view.min_hier_levels = 1
view.max_hier_levels = 2
view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], 1400, 1000)
