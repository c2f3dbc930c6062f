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
view.zoom_fit()

box = view.box()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
