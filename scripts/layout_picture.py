# Layout picture with the spare clusters marked

import sys

import klayout.db as db
import klayout.lay as lay

gds_path, cluster_path, picture_path = sys.argv[1:4]

# Marker half-width around each cluster centre, in um
MARK = 25.0

# Routing layers drawn, as GDS layer and datatype
SHOWN = {(68, 20), (69, 20), (70, 20), (71, 20), (72, 20), (81, 4)}
MARKER = (255, 0)

# Load the routed GDS
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_path, 0)
layout = view.cellview(index).layout()
top = layout.top_cell()
print(f"layout picture: {gds_path}, top cell {top.name}")

# Mark each cluster that the spare stage placed
marker = layout.layer(*MARKER)
count = 0
for line in open(cluster_path):
    if line.startswith("#") or not line.strip():
        continue
    name, x, y = line.split("\t")[:3]
    x, y = float(x), float(y)
    top.shapes(marker).insert(db.DBox(x - MARK, y - MARK, x + MARK, y + MARK).to_itype(layout.dbu))
    count += 1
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
    if key == MARKER:
        props.fill_color = 0xff0000
        props.frame_color = 0xff0000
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
