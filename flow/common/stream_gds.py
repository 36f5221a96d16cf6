# Run as: klayout -zz -r stream_gds.py -rd def_file=... -rd lef_files="..." -rd gds_files="..."
#   -rd tech_file=asap7.lyt -rd top=NAME -rd allow_empty=REGEX -rd out_file=out.gds
import re
import sys

import pya

# LAYER MAP AND LEFS
# The LEFs are given by absolute path here, because the platform's .lyt names them relative to the
# DEF's folder, and a stream from another folder would lose its vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# Cells read from the LEF are emptied and replaced by the kit's GDS. Vias keep their DEF geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if empty_allowed and empty_allowed.match(cell.name):
            print(f"empty cell {cell.name}: allowed, it has no layout")
        else:
            print(f"ERROR empty cell {cell.name}: no layout in the GDS files")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

result.write(out_file)
print(f"wrote {out_file} with {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
