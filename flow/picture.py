# Draws the final GDS without the M8 and M9 supply straps, so cells, macros and signal routing show.
import pya

hidden = {(80, 0), (85, 0), (90, 0), (95, 0)}

view = pya.LayoutView()
view.load_layout(in_gds, True)
view.max_hier()
for node in view.each_layer():
    if (node.source_layer, node.source_datatype) in hidden:
        node.visible = False
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out_png, int(width), int(int(width) / 2 + 20))
print(f"PICTURE {out_png}")
