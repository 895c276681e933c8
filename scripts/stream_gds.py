# GDS from the final DEF

import re
import sys
import time

import pya

# SRAM layouts hold empty placeholder cells of their bit kit
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

start = time.time()
errors = 0

# Read the DEF with the LEFs given here, never those beside the DEF
# Arguments: klayout -rd def_file, tech, layer_map, lef_files, gds_files, top and output
# The technology file names its LEFs relative to the DEF's folder; a DEF from elsewhere would
# then lose its vias with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files.split()
layout = pya.Layout()
print(f"stream: reading {def_file}")
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"stream: ERROR no cell {top} in {def_file}")
    sys.exit(1)

# Check that every via of the DEF was built from the LEFs
vias = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
empty_vias = [cell.name for cell in vias if cell.is_empty()]
for name in empty_vias:
    print(f"stream: ERROR via {name} has no shapes")
errors += len(empty_vias)
print(f"stream: {len(vias)} via definitions")

# Replace the abstracts by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    print(f"stream: merging {path}")
    layout.read(path)

# Keep only the design's own tree
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top)
final_top.copy_tree(layout.cell(top))
for cell in final.each_cell():
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        print(f"stream: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

final.write(output)
box = final_top.dbbox()
print(f"stream: {output} written, {final.cells()} cells, die {box.width():.2f} x {box.height():.2f} um, "
      f"{time.time() - start:.0f} s")
if errors:
    print(f"stream: {errors} errors")
sys.exit(1 if errors else 0)
