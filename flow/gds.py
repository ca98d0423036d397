# Streams the final DEF to GDS with the cells' own layouts in place of their LEF views.
import os
import sys

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# LEF AND DEF READER
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)

# CELL LAYOUTS
# Every cell but the top and the DEF's vias is emptied, then filled from the cells' GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

# Only the top's tree is kept.
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

# The SRAM and register-file macros are abstracts with no layout.
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not cell.name.startswith(("fakeram", "fakeregfile")):
        print(f"GDS ERROR cell {cell.name} has no layout")
        errors += 1
for cell in stream.top_cells():
    if cell.name != design:
        print(f"GDS ERROR orphan cell {cell.name}")
        errors += 1

stream.write(out_gds)
print(f"GDS {out_gds}: {stream.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
