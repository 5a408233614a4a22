import pya

# Run by klayout -zz with gds, layers, image and width given by -rd.
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# routing from M2 to M7 and the cell boundaries; the supply straps on M8
# and M9 would hide everything under them
shown = {20, 30, 40, 50, 60, 70, 100}
for layer in view.each_layer():
    layer.visible = layer.source_layer in shown and layer.source_datatype == 0

box = view.active_cellview().cell.dbbox()
size = int(width)
height = max(1, int(size * box.height() / box.width()))
view.save_image_with_options(image, size, height, 0, 1, 0, box, False)
