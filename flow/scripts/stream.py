import re
import sys

import pya

# The technology's LEF and map paths would count from the DEF's folder, so
# they are given here in full.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = map_file
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# the kit's layouts replace the LEF views of the cells and macros
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

# The macros' GDS holds placeholder bit cells without shapes.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in streamed.each_cell() if cell.is_empty() and not placeholder.fullmatch(cell.name)]
for name in empty:
    print(f"ERROR: cell {name} has no layout")

vias = sum(1 for cell in streamed.each_cell() if cell.name.startswith("VIA_"))
print(f"stream: {len(list(streamed.cell(design).each_inst()))} instances, {vias} via cells")
streamed.write(gds_file)
sys.exit(1 if empty or vias == 0 else 0)
