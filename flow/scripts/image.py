# Layout picture
import pya

print(f"[image] drawing {gds_file}")
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png_file, int(width), int(height))
print(f"[image] wrote {png_file}")
