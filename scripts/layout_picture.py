# Layout picture, cells coloured by unit
#
# Usage: klayout -zz -r scripts/layout_picture.py -rd boxes=CSV -rd out=PNG [-rd width=1000]
import klayout.db as db
import klayout.lay as lay

boxes_path = globals().get("boxes")
out_path = globals().get("out")
width = int(globals().get("width", "1000"))
if not boxes_path or not out_path:
    raise SystemExit("layout_picture: give -rd boxes=CSV -rd out=PNG")

colours = {
    "die": "#000000",
    "macro": "#9e9e9e",
    "guest_cache": "#1f77b4",
    "host_cache": "#17becf",
    "nested_tlb": "#2ca02c",
    "l2_port": "#8c564b",
    "contexts": "#d62728",
    "walk_pipeline": "#ff7f0e",
    "prefetch_tlb": "#9467bd",
    "recent_pages": "#e377c2",
    "crossing": "#bcbd22",
    "fill_pipeline": "#7f7f7f",
    "registers": "#f0c000",
    "physical": "#e8e8e8",
    "other": "#c49c94",
    "spares": "#000000",
    "spares_used": "#00e5ff",
}

# A used spare is drawn larger than its cell, to be seen at the picture's scale
MARK_DBU = 1200

# Build one layer a unit
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("itp")
layers = {}
for index, unit in enumerate(colours):
    layers[unit] = layout.layer(index + 1, 0)

with open(boxes_path) as handle:
    for line in handle:
        kind, x0, y0, x1, y1, unit = line.strip().split(",")
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "die":
            top.shapes(layers["die"]).insert(db.Polygon(box).to_simple_polygon() if False else box)
            continue
        if unit == "spares_used":
            box = box.enlarged(MARK_DBU, MARK_DBU)
        top.shapes(layers.get(unit, layers["other"])).insert(box)

# Draw the die as an outline and the units filled
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cell_view = view.create_layout(True)
view.cellview(cell_view).layout().assign(layout)
view.cellview(cell_view).cell_name = "itp"
for unit, layer in layers.items():
    info = layout.get_info(layer)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = int(colours[unit][1:], 16)
    props.frame_color = int(colours[unit][1:], 16)
    props.dither_pattern = 1 if unit == "die" else 0
    props.width = 1
    props.name = unit
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()

# Save the picture
view.save_image(out_path, width, int(width * 0.7))
print(f"layout_picture: wrote {out_path}")
