# Layout picture of a GDS, for the README: klayout -zz -r scripts/layout_png.py -rd gds=... -rd png=... -rd lyp=...
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 1200, 620)
print(f"wrote {png}")
