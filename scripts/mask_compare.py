# Mask comparison of two layouts

import argparse
import sys

import klayout.db as db

# Names of the kit's drawing layers, as GDS layer and datatype
NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1",
    (67, 20): "li1", (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2",
    (69, 44): "via2", (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4",
    (72, 20): "met5", (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc", (78, 44): "hvtp",
    (81, 4): "areaid.standardc", (235, 4): "prBoundary",
}

parser = argparse.ArgumentParser(description="Compare every layer of two GDS files")
parser.add_argument("start", help="GDS of the layout before the change")
parser.add_argument("final", help="GDS of the layout after it")
parser.add_argument("--frozen", default="", help="comma-separated layer names that must not change")
parser.add_argument("--changeable", default="", help="comma-separated layer names that may change; every other layer is frozen")
parser.add_argument("--out", help="table of the layers, tab-separated")
arguments = parser.parse_args()


def load(path):
    layout = db.Layout()
    layout.read(path)
    print(f"mask compare: read {path}, top cell {layout.top_cell().name}, {layout.layers()} layers")
    return layout


def layer_name(info):
    return NAMES.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


start = load(arguments.start)
final = load(arguments.final)
start_top = start.top_cell()
final_top = final.top_cell()


# Instances of the top cell, by cell name and placement
def placements(layout, top):
    result = {}
    for instance in top.each_inst():
        key = (layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size())
        result[key] = result.get(key, 0) + 1
    return result


start_placements = placements(start, start_top)
final_placements = placements(final, final_top)
changed_cells = set()
for key in set(start_placements) | set(final_placements):
    if start_placements.get(key, 0) != final_placements.get(key, 0):
        changed_cells.add(key[0])
moved = sum(abs(start_placements.get(key, 0) - final_placements.get(key, 0))
            for key in set(start_placements) | set(final_placements))
print(f"mask compare: {len(start_placements)} and {len(final_placements)} placements in the top cells, "
      f"{moved} differ, of {len(changed_cells)} cells")


# Layers that a cell draws on, itself or below
def cell_layers(layout, name):
    cell = layout.cell(name)
    return {layer_name(layout.get_info(index)) for index in layout.layer_indexes()
            if not cell.bbox_per_layer(index).empty()}


layers_of_changes = {}
for name in changed_cells:
    for layout in (start, final):
        if layout.cell(name) is not None:
            for layer in cell_layers(layout, name):
                layers_of_changes.setdefault(layer, set()).add(name)

# Each layer's own shapes in the top cell, compared by XOR
rows = []
infos = {(info.layer, info.datatype): info for layout in (start, final)
         for info in (layout.get_info(index) for index in layout.layer_indexes())}
for key in sorted(infos):
    info = infos[key]
    name = layer_name(info)
    regions = []
    for layout, top in ((start, start_top), (final, final_top)):
        index = layout.find_layer(info)
        regions.append(db.Region(top.shapes(index)) if index is not None else db.Region())
    difference = regions[0] ^ regions[1]
    area = difference.area() * start.dbu * start.dbu
    cells = sorted(layers_of_changes.get(name, ()))
    changed = not difference.is_empty() or bool(cells)
    rows.append((name, key, regions[0].count(), regions[1].count(), difference.count(), area, cells, changed))

# Report every layer, the frozen ones first among the failures
frozen = [name for name in arguments.frozen.split(",") if name]
changeable = [name for name in arguments.changeable.split(",") if name]
if changeable:
    frozen += [row[0] for row in rows if row[0] not in changeable and row[0] not in frozen]
failed = [row[0] for row in rows if row[0] in frozen and row[7]]
missing = [name for name in frozen if name not in {row[0] for row in rows}]
for name, key, before, after, xor, area, cells, changed in rows:
    state = "changed" if changed else "unchanged"
    mark = " (frozen)" if name in frozen else ""
    cell_text = f", placements of {len(cells)} cells differ" if cells else ""
    print(f"mask compare: {name}{mark} {key[0]}/{key[1]}: {before} and {after} top-cell shapes, "
          f"{xor} XOR shapes of {area:.3f} um2{cell_text}: {state}")
if arguments.out:
    with open(arguments.out, "w") as file:
        file.write("# layer\tgds\tstart_shapes\tfinal_shapes\txor_shapes\txor_area_um2\tcells_placed_differently\tstate\n")
        for name, key, before, after, xor, area, cells, changed in rows:
            file.write(f"{name}\t{key[0]}/{key[1]}\t{before}\t{after}\t{xor}\t{area:.3f}\t{len(cells)}\t"
                       f"{'changed' if changed else 'unchanged'}\n")
print(f"mask compare: {len(rows)} layers, {sum(1 for row in rows if row[7])} changed: "
      f"{' '.join(row[0] for row in rows if row[7])}")
for name in missing:
    print(f"mask compare: the frozen layer {name} is in neither layout")
if failed or missing:
    print(f"mask compare: FAIL, frozen layers changed: {' '.join(failed) or 'none'}")
    sys.exit(1)
print("mask compare: every frozen layer is unchanged")
