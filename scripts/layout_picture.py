"""Render a small PNG of a routed GDS for the README (klayout -zz -r, with -rd gds=, -rd png=, -rd width=)."""
import pya

gds = globals()["gds"]
png = globals()["png"]
width = int(globals().get("width", "800"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# metal and via layers only, so the wiring shows over the cells
shown = {int(number) for number in globals().get("layers", "20,30,40,50,60,70").split(",")}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()

box = view.active_cellview().layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
