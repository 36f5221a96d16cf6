# Run as: klayout -zz -r stream_gds.py -rd def_file=... -rd lef_files="..." -rd gds_files="..."
#   -rd tech_file=asap7.lyt -rd top=NAME -rd allow_empty=REGEX -rd out_file=out.gds
import hashlib
import os
import re
import sys

import pya

errors = 0

# LAYER MAP AND LEFS
# The LEFs given here replace the platform .lyt's list, which names the tech LEF relative to the
# DEF's folder. KLayout reads every relative LEF path from the DEF's folder too and passes over a
# file it can't find. A macro left without its LEF becomes a dummy of no size, and its mirrored and
# rotated copies then turn about the DEF point instead of landing in their box. The paths are made
# absolute from the working folder, and a missing LEF stops the stream.
lef_paths = [os.path.abspath(path) for path in lef_files.split()]
for path in lef_paths:
    if not os.path.isfile(path):
        print(f"ERROR LEF {path} not found")
        errors += 1
if errors:
    sys.exit(1)

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_inst_names = True
options.lefdef_config.inst_property_name = 1

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# MACRO SIZES
macros = {}
for path in lef_paths:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"class": None, "size": None}
            elif macro and words[0] == "CLASS" and macros[macro]["class"] is None:
                macros[macro]["class"] = words[1]
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words == ["END", macro]:
                macro = None
blocks = {name for name, macro in macros.items() if macro["class"] == "BLOCK"}

# DEF BLOCK BOXES
# A DEF point is the lower-left corner of the turned macro, whatever the macro's own origin.
turned = {"E", "W", "FE", "FW"}
placed = {}
unknown = {}
units = None
with open(def_file) as design:
    for line in design:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["COMPONENTS"]:
            break
    statement = []
    for line in design:
        if line.startswith("END COMPONENTS"):
            break
        statement += line.split()
        if not statement or statement[-1] != ";":
            continue
        words, statement = statement, []
        name, macro = words[1], words[2]
        if macro not in macros:
            unknown[macro] = unknown.get(macro, 0) + 1
            continue
        if macro not in blocks:
            continue
        status = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if not status:
            print(f"ERROR {name} ({macro}) has no place in the DEF")
            errors += 1
            continue
        index = status[0]
        x, y = int(words[index + 2]) / units, int(words[index + 3]) / units
        width, height = macros[macro]["size"]
        if words[index + 5] in turned:
            width, height = height, width
        placed[name] = (macro, pya.DBox(x, y, x + width, y + height))
for macro, count in sorted(unknown.items()):
    print(f"ERROR macro {macro} of {count} DEF components is in none of the LEFs")
    errors += 1

# CELL LAYOUTS
# Cells read from the LEF are emptied and replaced by the kit's GDS. Vias keep their DEF geometry.
# By default KLayout adds a read cell's shapes to a cell of the same name already there, so a
# block's GDS, which carries the library cells it places, drew each of them twice. The emptied
# cells are marked as ghosts, which a read fills, and a read cell whose name is taken otherwise is
# dropped in favour of the cell there. That cell must have the same layout.
def layer_key(layout, layer):
    info = layout.get_info(layer)
    return f"{info.layer}/{info.datatype}"


def shape_counts(layout, cell):
    counts = {layer_key(layout, layer): cell.shapes(layer).size() for layer in layout.layer_indexes()
              if cell.shapes(layer).size()}
    counts["instances"] = sum(instance.size() for instance in cell.each_inst())
    return counts


def content(layout, cell):
    digests = {}
    for layer in layout.layer_indexes():
        shapes = sorted(f"text {shape.dtext}" if shape.is_text() else str(shape.dpolygon)
                        for shape in cell.shapes(layer).each())
        if shapes:
            digests[layer_key(layout, layer)] = (len(shapes), hashlib.sha1("\n".join(shapes).encode()).hexdigest())
    children = sorted(f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans} {instance.na} {instance.nb} "
                      f"{instance.da} {instance.db}" for instance in cell.each_inst())
    digests["instances"] = (len(children), hashlib.sha1("\n".join(children).encode()).hexdigest())
    return digests


origin = {}
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_"):
        origin[cell.name] = ("the DEF", shape_counts(layout, cell))
    else:
        cell.clear()
        cell.ghost_cell = True

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files.split():
    incoming = pya.Layout()
    incoming.read(path)
    same = 0
    for cell in incoming.each_cell():
        present = layout.cell(cell.name)
        if present is None or present.is_ghost_cell():
            origin[cell.name] = (path, shape_counts(incoming, cell))
            continue
        theirs, ours = content(incoming, cell), content(layout, present)
        if theirs == ours:
            same += 1
            continue
        differences = [f"{key} {ours.get(key, (0,))[0]} against {theirs.get(key, (0,))[0]}"
                       for key in sorted(set(theirs) | set(ours)) if theirs.get(key) != ours.get(key)]
        print(f"ERROR cell {cell.name} of {path} differs from the one from {origin.get(cell.name, ('the DEF',))[0]}: "
              f"{', '.join(differences[:4])}{' ...' if len(differences) > 4 else ''}")
        errors += 1
    layout.read(path, merge)
    if same:
        print(f"{path}: {same} cells already read, the same layout in both")

# A ghost is written as a reference without its structure, so a cell left empty is made plain again.
for cell in layout.each_cell():
    cell.ghost_cell = False

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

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

# ONE CELL A NAME
# Each cell streamed once, with one copy of the layout it was read with.
stems = {}
for cell in result.each_cell():
    stems.setdefault(re.sub(r"\$\d+$", "", cell.name), []).append(cell.name)
    if cell.name in origin:
        path, counts = origin[cell.name]
        streamed = shape_counts(result, cell)
        if streamed != counts:
            differences = [f"{key} {streamed.get(key, 0)} against {counts.get(key, 0)}"
                           for key in sorted(set(streamed) | set(counts)) if streamed.get(key) != counts.get(key)]
            print(f"ERROR cell {cell.name} is streamed with other shape counts than in {path}: "
                  f"{', '.join(differences[:4])}{' ...' if len(differences) > 4 else ''}")
            errors += 1
for names in stems.values():
    if len(names) > 1:
        print(f"ERROR cells {' '.join(sorted(names))} share a name")
        errors += 1

# BLOCK PLACEMENT
# Each copy of a block with a layout of its own must cover exactly its DEF box in the stream.
if not placed:
    print("no block macros in the DEF, no placement to check")
for macro in sorted({macro for macro, box in placed.values()}):
    expected = {name: box.to_itype(result.dbu) for name, (block, box) in placed.items() if block == macro}
    cell = result.cell(macro)
    if cell is None or cell.is_empty():
        print(f"{macro}: placement of {len(expected)} copies not checked, the cell has no layout")
        continue
    streamed = {}
    for parent in cell.each_parent_inst():
        instance = parent.child_inst()
        streamed[instance.property(1)] = instance.bbox()
    matched = 0
    for name, box in sorted(expected.items()):
        found = streamed.pop(name, None)
        if found is None:
            print(f"ERROR {name} ({macro}) is missing from the GDS")
            errors += 1
        elif found != box:
            shift = (found.p1 - box.p1).to_dtype(result.dbu)
            print(f"ERROR {name} ({macro}) covers {found.to_dtype(result.dbu)} in the GDS, its DEF box is "
                  f"{box.to_dtype(result.dbu)} (off by {shift.x:.3f} {shift.y:.3f} um)")
            errors += 1
        else:
            matched += 1
    for name, found in sorted(streamed.items(), key=lambda item: str(item[0])):
        print(f"ERROR {name} ({macro}) at {found.to_dtype(result.dbu)} is in the GDS only")
        errors += 1
    print(f"{macro}: {matched} of {len(expected)} copies cover their DEF boxes")

result.write(out_file)
print(f"wrote {out_file} with {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
