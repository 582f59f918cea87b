# ============================================================================
# stream.py : GDS of the cluster with the engines merged in
# ============================================================================
#
# klayout -zz -rd design_name=... -rd in_def=... -rd in_files="..." \
#     -rd tech_file=... -rd out_file=... -r flow/cluster/stream.py

import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design_name)

# Every cell below the top comes from a GDS. The engine's stream holds its
# own copies of the kit's cells, so the cells that the DEF made are left
# as empty placeholders and the first stream to define a cell fills it.
# Later definitions are skipped, which keeps the kit's cells single.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for stream in in_files.split():
    print(f"Reading {stream}")
    layout.read(stream, merge)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
errors = 0
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty():
        print(f"Error: cell {child.name} has no layout")
        errors += 1

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design_name).copy_tree(top)
for cell in output.each_cell():
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"Error: orphan cell {cell.name}")
        errors += 1

output.write(out_file)
print(f"Wrote {out_file} with {output.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
