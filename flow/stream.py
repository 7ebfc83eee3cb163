import os
import re
import sys

import klayout.db as db

def_file, gds_file, top = sys.argv[1], sys.argv[2], sys.argv[3]
platform = os.environ["PLATFORM_DIR"]

# DEF AND LEF
# LEF paths are given whole here, since the technology file counts them from the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for path in os.environ["GDS_FILES"].split():
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# The SRAM views hold empty placeholder cells of their bit cell kit.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(gds_file)
print(f"wrote {gds_file}: {result.cells()} cells")
