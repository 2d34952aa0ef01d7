# ------------------------------------------------------------------
# merge_gds.py : routed DEF and cell layouts into one GDS
# ------------------------------------------------------------------

# klayout -zz -r flow/merge_gds.py -rd tech=LYT -rd def_file=DEF -rd top=NAME
#     -rd lefs="LEF.." -rd cells="GDS.." -rd allow_empty=REGEX -rd out=GDS

import re
import sys

import pya

# ------------------------------------------------------------------
# routed design
# ------------------------------------------------------------------

# LEF paths are given whole, because the technology file would find
# them relative to the DEF's folder and drop the vias of any it misses.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"merge: {def_file} has no cell {top}")
    sys.exit(1)

# The cells' abstract shapes make way for their drawn layouts. Vias that
# the DEF defines stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in cells.split():
    layout.read(path)

# ------------------------------------------------------------------
# checks and output
# ------------------------------------------------------------------

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

# Only the macros whose kit ships no layout may stay empty.
errors = 0
allowed = re.compile(allow_empty)
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top:
        if allowed.fullmatch(cell.name):
            print(f"merge: {cell.name} has no layout in the kit and stays an empty cell")
        else:
            print(f"merge: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"merge: {cell.name} is placed nowhere")
        errors += 1
# KLayout exits with 0 on sys.exit with a message, so the code is given.
if errors:
    print(f"merge: {errors} faults, no GDS written")
    sys.exit(1)

# No time stamps, so that the same DEF always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out, save_options)
print(f"merge: wrote {out} with {merged.cells()} cells")
