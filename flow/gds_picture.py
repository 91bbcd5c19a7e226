# Layout picture from the GDS
# Draws every layer of the streamed layout with KLayout's default colours, cells flattened.
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()
view.zoom_fit()
view.save_image(png, int(width), int(int(width) * 0.625))
print(f"picture {png}")
