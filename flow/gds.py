# ----------------------------------------------------------------------------
# gds.py    Final DEF to GDS with cell and macro layouts
# ----------------------------------------------------------------------------
# klayout -zz -rd def=FILE -rd gds=FILE -rd lefs="A B" -rd streams="C D"
#         -rd map=FILE -r flow/gds.py
import sys

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.map_file = globals()["map"]
config.read_lef_with_def = True
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# ============================================================================
# Cell layouts
# ============================================================================
# Cells read from the LEF hold only pins and obstructions. They are emptied
# and filled again from the kit's GDS, which the reader merges by name. The
# via cells that the DEF reader makes keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in streams.split():
    layout.read(stream)

# ============================================================================
# Checks
# ============================================================================
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top.name)
final_top.copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

final.write(gds)
print(f"gds: {gds} written, {final.cells()} cells")
