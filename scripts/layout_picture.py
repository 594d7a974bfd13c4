# Layout picture with the spare clusters marked

import sys

import klayout.db as db
import klayout.lay as lay

gds_path, cluster_path, picture_path = sys.argv[1:4]
used_path = sys.argv[4] if len(sys.argv) > 4 else None

# Marker half-width around each cluster centre, in um
MARK = 25.0

# Routing layers drawn, as GDS layer and datatype
SHOWN = {(68, 20), (69, 20), (70, 20), (71, 20), (72, 20), (81, 4)}
MARKER = (255, 0)
USED_MARKER = (255, 1)

# Load the routed GDS
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_path, 0)
layout = view.cellview(index).layout()
top = layout.top_cell()
print(f"layout picture: {gds_path}, top cell {top.name}")

# Mark each cluster that the spare stage placed, and in another colour those with cells in use
used_clusters = set()
if used_path:
    used_clusters = {"_".join(line.strip().split("_")[:2]) for line in open(used_path) if line.strip()}
marker = layout.layer(*MARKER)
used_marker = layout.layer(*USED_MARKER)
count = 0
for line in open(cluster_path):
    if line.startswith("#") or not line.strip():
        continue
    name, x, y = line.split("\t")[:3]
    x, y = float(x), float(y)
    layer = used_marker if name in used_clusters else marker
    top.shapes(layer).insert(db.DBox(x - MARK, y - MARK, x + MARK, y + MARK).to_itype(layout.dbu))
    used_clusters.discard(name)
    count += 1
if used_clusters:
    sys.exit(f"layout picture: clusters in use but not in {cluster_path}: {sorted(used_clusters)}")
if count == 0:
    sys.exit(f"layout picture: no clusters in {cluster_path}")
print(f"layout picture: {count} clusters marked")

# Show the metals, the macros' outlines and the markers
view.max_hier()
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    key = (props.source_layer, props.source_datatype)
    if key in (MARKER, USED_MARKER):
        colour = 0xff0000 if key == MARKER else 0x00a000
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.visible = True
    else:
        props.visible = key in SHOWN
    view.set_layer_properties(layers, props)
    layers.next()

# Save the picture at the die's aspect
view.zoom_fit()
box = top.dbbox()
width = 900
view.save_image(picture_path, width, round(width * box.height() / box.width()))
print(f"layout picture: wrote {picture_path}")
