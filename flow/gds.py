import os
import sys

import pya

flow_build = os.environ["FLOW_BUILD"]
platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd"
kit = os.environ["PDK_ROOT"] + "/sky130A/libs.ref"
top_name = "kaduna_corr"

# The LEF paths are given whole, because the technology file's relative paths count from the DEF's folder
# and a miss there drops every signal via with only a warning.
technology = pya.Technology()
technology.load(platform + "/sky130hd.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    platform + "/lef/sky130_fd_sc_hd.tlef",
    platform + "/lef/sky130_fd_sc_hd_merged.lef",
    os.environ["SRAM_LEF"],
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(flow_build + "/6_final.def", options)
top = layout.cell(top_name)
vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    sys.exit("gds: the DEF was read without vias")

# cell layouts
# The LEF views are emptied and the kit's layouts are read over them, so each cell keeps its name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(kit + "/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")
layout.read(kit + "/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds")

stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

errors = []
for cell in stream.each_cell():
    if cell.is_empty():
        errors.append("no layout for cell " + cell.name)
    elif cell.name != top_name and cell.parent_cells() == 0:
        errors.append("orphan cell " + cell.name)

# pins on drawing
# The DEF's pin shapes stream to the pin purpose (16) alone, and the kit's rules count only drawn metal
# (20) as conductor, so each pin is drawn on its metal as well.
pins = 0
for metal in range(67, 73):
    pin_layer = stream.find_layer(metal, 16)
    if pin_layer is None:
        continue
    drawing_layer = stream.layer(metal, 20)
    for shape in stream_top.shapes(pin_layer).each():
        stream_top.shapes(drawing_layer).insert(shape.polygon)
        pins += 1
if pins == 0:
    errors.append("no pin shapes on the top cell")

for error in errors:
    print("gds: " + error)
if errors:
    sys.exit(1)

stream.write(flow_build + "/6_final.gds")
print("gds: %d cells, %d pin shapes drawn, written to %s/6_final.gds" % (stream.cells(), pins, flow_build))
