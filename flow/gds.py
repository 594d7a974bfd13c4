# Iasi-RIBS GDS merge

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the layouts of the kit's cells and the SRAMs
libraries = []
for path in args.cells:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    print(f"gds: {path}: {library.cells()} cells")

# Read the DEF, taking every cell from those layouts and never from its LEF view
config = db.LEFDEFReaderConfiguration()
config.lef_files = args.lef
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.map_file = args.map
config.macro_resolution_mode = 2
config.macro_layouts = libraries
config.produce_via_geometry = True
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"gds: {args.def_file}: top cell {top.name}, {top.child_instances()} instances")

# Check that every master has a layout of its own
masters = set()
with open(args.def_file) as def_text:
    in_components = False
    for line in def_text:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- \S+ (\S+)", line)
            if match:
                masters.add(match.group(1))
faults = []
for name in sorted(masters):
    cell = layout.cell(name)
    if cell is None:
        faults.append(f"{name}: no cell")
    elif cell.is_ghost_cell() or cell.bbox().empty():
        faults.append(f"{name}: empty cell")
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_ghost_cell():
        faults.append(f"{child.name}: no layout")
print(f"gds: {len(masters)} masters, {len(faults)} without a layout")

# Copy the top's pin shapes from datatype 16 to 20, so that wires of a parent meet them
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16 or not 68 <= info.layer <= 72:
        continue
    drawing = layout.layer(info.layer, 20)
    pins = db.Region(top.shapes(index))
    present = db.Region(top.shapes(drawing))
    missing = pins - present
    top.shapes(drawing).insert(missing)
    copied += missing.count()
print(f"gds: {copied} pin shapes copied from datatype 16 to 20")

if faults:
    for fault in faults:
        print(f"gds: {fault}")
    sys.exit(1)

# Keep only what the design instantiates
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(args.out, save)
print(f"gds: wrote {args.out}, {layout.cells()} cells")
