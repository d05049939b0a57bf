import fnmatch
import os
import sys

import pya

settings = {key: globals().get(key, "") for key in ("design", "def", "lefs", "gds", "empty", "out")}
for key, value in settings.items():
    if not value:
        print(f"merge_gds: -rd {key}=... is missing", file=sys.stderr)
        sys.exit(2)

# LAYER MAP
# The platform's technology file holds the layer map of DEF shapes to GDS
# layers and purposes.
technology = pya.Technology.create_technology("asap7_merge")
technology.load("build/platform/klayout/asap7.lyt")
options = technology.load_layout_options
# LEF paths are taken from the DEF's folder unless they are absolute.
lef_files = [os.path.abspath(path) for path in settings["lefs"].split()]
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 1  # LEF geometry for every macro, replaced below
options.lefdef_config = lefdef

# LAYOUT FROM DEF
layout = pya.Layout()
layout.read(settings["def"], options)
top = layout.cell(settings["design"])
if top is None:
    print(f"merge_gds: {settings['def']} has no cell {settings['design']}", file=sys.stderr)
    sys.exit(1)

# The cells from LEF hold only pins and obstructions. Each is emptied and
# filled again from the first GDS that has it, with its own subcells taken
# by name, so that a hardened block brings its cells without doubling those
# the top already has. Cells matching the empty patterns have no GDS and
# stay empty, as black boxes. Vias are no LEF macros and are kept.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))

sources = []
for path in settings["gds"].split():
    source = pya.Layout()
    source.read(path)
    sources.append(source)


def source_of(name):
    for source in sources:
        cell = source.cell(name)
        if cell is not None and not cell.is_empty():
            return source, cell
    return None, None


def fill(target, source, source_cell):
    scale = pya.ICplxTrans(source.dbu / layout.dbu)
    for layer_index in source.layer_indexes():
        shapes = source_cell.shapes(layer_index)
        if shapes.is_empty():
            continue
        target.shapes(layout.layer(source.get_info(layer_index))).insert(shapes, scale)
    for instance in source_cell.each_inst():
        child_name = source.cell(instance.cell_index).name
        child = layout.cell(child_name)
        if child is None:
            child = layout.create_cell(child_name)
        if child_name not in done:
            pending.append(child)
        array = instance.dcell_inst
        array.cell_index = child.cell_index()
        target.insert(array)


pending = [layout.cell(index) for index in top.called_cells()]
done = set()
missing = []
while pending:
    cell = pending.pop(0)
    if cell.name in done:
        continue
    done.add(cell.name)
    source, source_cell = source_of(cell.name)
    if source is not None:
        cell.clear()
        fill(cell, source, source_cell)
    elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in settings["empty"].split()):
        cell.clear()
    elif cell.name in macros:
        missing.append(cell.name)

if missing:
    print(f"merge_gds: no GDS for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
    sys.exit(1)

# WRITE
save = pya.SaveLayoutOptions()
save.format = "GDS2"

# No dates in the records, so that a merge repeats byte for byte.
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(settings["out"], save)
print(f"merge_gds: {settings['out']} with {len(done)} cells below {settings['design']}")
