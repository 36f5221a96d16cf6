# Run as: klayout -zz -r read_gds.py -rd gds_file=top.gds -rd def_file=top.def -rd bank_gds=bank.gds
#   -rd bank_lef=bank.lef -rd bank_cell=NAME -rd copies=4 -rd kit_gds="kit.gds ..."
import os
import re
import sys

import pya

# The kit's KLayout technology writes the DEF die area to this layer in every streamed cell.
OUTLINE = pya.LayerInfo(235, 0)
ORIENTATIONS = {"N": pya.Trans.R0, "W": pya.Trans.R90, "S": pya.Trans.R180, "E": pya.Trans.R270,
                "FS": pya.Trans.M0, "FE": pya.Trans.M45, "FN": pya.Trans.M90, "FW": pya.Trans.M135}
failures = 0


def report(passed, item, text):
    global failures
    if not passed:
        failures += 1
    print(f"GDS {'PASS' if passed else 'FAIL'} {item} {text}")


# DEF
def read_def(path):
    design, units, die, components = None, None, None, []
    statement = []
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "COMPONENTS":
                    section = "components"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            name, master = statement[1], statement[2]
            place = None
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
            components.append((name, master, place))
            statement = []
    if design is None or units is None or die is None or not components:
        raise ValueError(f"{path}: DESIGN, UNITS, DIEAREA or COMPONENTS not found")
    return design, units, die, components


def lef_size(path, cell):
    text = open(path).read()
    match = re.search(r"^MACRO\s+" + re.escape(cell) + r"\s*$(.*?)^END\s+" + re.escape(cell), text, re.M | re.S)
    size = match and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1))
    if not size:
        raise ValueError(f"{path}: no SIZE for macro {cell}")
    return float(size.group(1)), float(size.group(2))


def outline(layout, cell):
    layer = layout.find_layer(OUTLINE)
    box = pya.Box()
    if layer is not None and layer >= 0:
        for shape in cell.shapes(layer).each():
            box += shape.bbox()
    return box


def instance_counts(cell):
    counts = {}
    for instance in cell.each_inst():
        copies = instance.na * instance.nb if instance.is_regular_array() else 1
        counts[instance.cell_index] = counts.get(instance.cell_index, 0) + copies
    return counts


def shape_counts(layout, cell):
    counts = {}
    for layer in layout.layer_indexes():
        if cell.shapes(layer).size():
            info = layout.get_info(layer)
            counts[f"{info.layer}/{info.datatype}"] = cell.shapes(layer).size()
    return counts


# A library cell read twice into one layout comes out either as a second cell named NAME$1 or as
# one cell with every shape twice, depending on how the reads were merged.
def duplicates(layout, label, kit_layout):
    stems = {}
    for cell in layout.each_cell():
        stems.setdefault(re.sub(r"\$\d+$", "", cell.name), []).append(cell.name)
    shared = [" ".join(sorted(names)) for stem, names in sorted(stems.items()) if len(names) > 1]
    report(not shared, f"{label}cell_stems", f"{layout.cells()} cells, each name once" if not shared
           else f"more than one cell of a name ({len(shared)}): {', '.join(shared[:3])}")
    compared, different = 0, []
    for cell in layout.each_cell():
        kit_cell = kit_layout.cell(re.sub(r"\$\d+$", "", cell.name))
        if kit_cell is None:
            continue
        compared += 1
        ours, theirs = shape_counts(layout, cell), shape_counts(kit_layout, kit_cell)
        if ours != theirs:
            different.append(f"{cell.name} {sum(ours.values())} shapes, the kit's {sum(theirs.values())}")
    report(compared and not different, f"{label}kit_shapes",
           f"{compared} library cells with the kit's shape count on every layer" if not different
           else f"{len(different)} of {compared} library cells differ from the kit's GDS: {', '.join(different[:3])}")


def um(box, dbu):
    return f"({box.left * dbu:g} {box.bottom * dbu:g}) ({box.right * dbu:g} {box.top * dbu:g})"


try:
    copies = int(copies)
    design, units, die, components = read_def(def_file)
    bank_width, bank_height = lef_size(bank_lef, bank_cell)

    kit_files = kit_gds.split()
    absent = [path for path in kit_files if not os.path.isfile(path)]
    if not kit_files or absent:
        raise ValueError(f"kit GDS missing: {' '.join(absent) or 'none given'}")
    kit_layout = pya.Layout()
    for path in kit_files:
        kit_layout.read(path)

    # TOP CELL
    layout = pya.Layout()
    layout.read(gds_file)
    dbu = layout.dbu
    scale = 1.0 / (units * dbu)
    tops = [cell.name for cell in layout.top_cells()]
    report(tops == [design], "top_cell", f"{', '.join(tops)} (DEF design {design})")
    top = layout.cell(design)
    if top is None:
        raise ValueError(f"{gds_file}: no cell {design}")

    # DIE BOX
    die_box = pya.Box(*[round(value * scale) for value in die])
    drawn = outline(layout, top)
    report(drawn == die_box, "die_area", f"outline {um(drawn, dbu)} um, DEF {um(die_box, dbu)} um")
    inside = die_box.contains(top.bbox().p1) and die_box.contains(top.bbox().p2)
    report(inside, "extent", f"layout {um(top.bbox(), dbu)} um, {'within' if inside else 'outside'} the die")

    # CELL NAMES AND COUNTS
    wanted = {}
    for name, master, place in components:
        wanted[master] = wanted.get(master, 0) + 1
    found = instance_counts(top)
    missing, empty, miscounted = [], [], []
    for master, count in sorted(wanted.items()):
        cell = layout.cell(master)
        if cell is None:
            missing.append(master)
        elif cell.bbox().empty():
            empty.append(master)
        elif found.get(cell.cell_index(), 0) != count:
            miscounted.append(f"{master} {found.get(cell.cell_index(), 0)} of {count}")
    report(not missing, "cell_names", f"{len(wanted) - len(missing)} of {len(wanted)} DEF masters are GDS cells"
           + (f", missing {' '.join(missing[:5])}" if missing else ""))
    report(not empty, "cell_layout", "every DEF master has layout" if not empty else f"empty {' '.join(empty[:5])}")
    report(not miscounted, "instances", f"{len(components)} DEF components, as many instances of each master in the GDS"
           if not miscounted else f"counts differ: {', '.join(miscounted[:5])}")

    # LIBRARY CELLS
    duplicates(layout, "", kit_layout)

    # BANK COPIES
    banks = [(name, place) for name, master, place in components if master == bank_cell]
    report(len(banks) == copies, "bank_copies", f"{len(banks)} {bank_cell} in the DEF: {' '.join(name for name, place in banks)}")
    bank = layout.cell(bank_cell)
    bank_outline = outline(layout, bank) if bank else pya.Box()
    size = pya.Box(0, 0, round(bank_width / dbu), round(bank_height / dbu))
    report(bank_outline == size, "bank_outline", f"{bank_cell} outline {um(bank_outline, dbu)} um, LEF SIZE {bank_width:g} x {bank_height:g} um")
    placed = {}
    for instance in top.each_inst():
        if instance.cell_index == (bank.cell_index() if bank else -1):
            placed[instance.property(1)] = instance
    for name, place in banks:
        instance = placed.get(name)
        if instance is None or place is None:
            report(False, name, "no instance of that name in the GDS" if place else "not placed in the DEF")
            continue
        x, y, orientation = place
        expected = pya.Point(round(x * scale), round(y * scale))
        box = bank_outline.transformed(instance.trans)
        right = instance.trans.rot == ORIENTATIONS[orientation].rot and box.p1 == expected
        report(right, name, f"{instance.trans.to_s().split()[0]} at ({box.left * dbu:g} {box.bottom * dbu:g}) um, "
               f"DEF {orientation} at ({x / units:g} {y / units:g}) um")

    # BANK GDS
    # The copy merged into the top must be the bank's own hand-off GDS.
    if bank_gds:
        bank_layout = pya.Layout()
        bank_layout.read(bank_gds)
        bank_tops = [cell.name for cell in bank_layout.top_cells()]
        report(bank_tops == [bank_cell], "bank_gds", f"{bank_gds}: top cell {', '.join(bank_tops)}")
        own = bank_layout.cell(bank_cell)
        report(bank_layout.dbu == dbu, "bank_gds_unit", f"database unit {bank_layout.dbu:g} um, the top's {dbu:g} um")
        if own is not None and bank is not None and bank_layout.dbu == dbu:
            own_outline = outline(bank_layout, own)
            report(own_outline == size, "bank_gds_outline", f"{um(own_outline, dbu)} um")
            own_count = sum(instance_counts(own).values())
            merged_count = sum(instance_counts(bank).values())
            report(own_count == merged_count and own.bbox() == bank.bbox(), "bank_merged",
                   f"{merged_count} instances in the top's {bank_cell}, {own_count} in the bank's GDS")
        duplicates(bank_layout, "bank_", kit_layout)
except Exception as error:
    report(False, "read", f"{type(error).__name__}: {error}")

print("GDS done")
sys.exit(1 if failures else 0)
