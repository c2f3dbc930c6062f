"""Layout and global-route congestion pictures of the placed top."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, map_path, out_dir = sys.argv[1], sys.argv[2], sys.argv[3]
lef_files = sys.argv[4:]
name = os.path.splitext(os.path.basename(def_path))[0]
os.makedirs(out_dir, exist_ok=True)
width_px, height_px = 3000, 1000

# placed layout with its macros and grid
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
# The rails and the top two power layers would cover everything else.
hidden = ("M1", "M2", "V1", "V7", "M8", "V8", "M9", "V9", "Pad")
layer_iterator = view.begin_layers()
while not layer_iterator.at_end():
    node = layer_iterator.current()
    if node.source_name.split(".")[0] in hidden or node.source.split(".")[0].split("/")[0] in hidden:
        node.visible = False
    layer_iterator.next()
view.zoom_fit()
view.save_image(os.path.join(out_dir, f"top_{name}.png"), width_px, height_px)
if not os.path.exists(map_path):
    sys.exit(0)

# congestion: each gcell coloured by the larger of its horizontal and vertical use
bins = [(0.5, 0x2b83ba), (0.7, 0xabdda4), (0.85, 0xfdae61), (1.0, 0xf46d43), (99.0, 0xd7191c)]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = [layout.layer(index + 1, 0) for index in range(len(bins))]
outline = layout.layer(100, 0)
with open(map_path) as map_file:
    for line in map_file:
        if line.startswith("#"):
            continue
        x_min, y_min, x_max, y_max, h_use, h_cap, v_use, v_cap = line.split()
        ratio = max(float(h_use) / max(1.0, float(h_cap)), float(v_use) / max(1.0, float(v_cap)))
        index = next(i for i, (limit, _) in enumerate(bins) if ratio <= limit)
        box = db.DBox(float(x_min), float(y_min), float(x_max), float(y_max))
        top.shapes(layers[index]).insert(box)
placed = view.active_cellview().layout()
for instance in placed.top_cell().each_inst():
    if instance.cell.name in ("vlsu_tile", "fakeram7_64x256", "fakeregfile_32x46"):
        top.shapes(outline).insert(instance.dbbox())
map_view = lay.LayoutView()
map_view.show_layout(layout, False)
for index, (limit, colour) in enumerate(bins):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    map_view.insert_layer(map_view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "100/0"
properties.frame_color = 0x000000
properties.dither_pattern = 1
properties.width = 2
map_view.insert_layer(map_view.end_layers(), properties)
map_view.max_hier()
map_view.zoom_fit()
map_view.save_image(os.path.join(out_dir, "top_congestion.png"), width_px, height_px)
print("pictures in", out_dir)
