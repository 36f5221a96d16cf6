# Run as: klayout -zz -r double_cell.py -rd gds_file=top.gds -rd bank_cell=NAME -rd out_file=fault.gds
import sys

import pya

layout = pya.Layout()
layout.read(gds_file)
bank = layout.cell(bank_cell)
if bank is None:
    print(f"no cell {bank_cell} in {gds_file}")
    sys.exit(1)

# LIBRARY CELLS OF THE BANK
# Leaf cells that the top places as well, vias aside.
shared = []
for index in bank.each_child_cell():
    cell = layout.cell(index)
    parents = {layout.cell(parent).name for parent in cell.each_parent_cell()}
    if cell.child_cells() == 0 and not cell.name.startswith("VIA_") and len(parents) > 1:
        shared.append(cell)
if len(shared) < 2:
    print(f"{bank_cell} shares fewer than two library cells with the rest of {gds_file}")
    sys.exit(1)
doubled, renamed = sorted(shared, key=lambda cell: cell.name)[:2]

# SHAPES TWICE
# As a read that adds a cell's shapes to the one already there.
for layer in layout.layer_indexes():
    again = pya.Shapes()
    again.insert(doubled.shapes(layer))
    doubled.shapes(layer).insert(again)

# CELL TWICE
# As a read that renames the cell it finds taken: the bank's copies move to NAME$1.
copy = layout.cell(layout.add_cell(f"{renamed.name}$1"))
copy.copy_shapes(renamed)
for instance in list(bank.each_inst()):
    if instance.cell_index == renamed.cell_index():
        instance.cell_index = copy.cell_index()

layout.write(out_file)
print(f"{out_file}: shapes of {doubled.name} twice, {bank_cell} on a second {renamed.name} ({copy.name})")
