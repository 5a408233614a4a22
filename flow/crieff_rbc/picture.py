import pya

# Run by klayout -zz with gds, image and width given by -rd.
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")

# routing from M2 to M7 over the cell boundaries; the supply straps on M8 and
# M9 would hide everything under them
view.clear_layers()
styles = [
    (100, "#909090", 1),
    (20, "#4a7fc1", 0),
    (30, "#5aa469", 0),
    (40, "#e0a030", 0),
    (50, "#9b6bc4", 2),
    (60, "#d0463c", 3),
    (70, "#c8a82d", 3),
]
for number, color, dither in styles:
    layer = pya.LayerPropertiesNode()
    layer.source = f"{number}/0@1"
    layer.fill_color = int(color[1:], 16)
    layer.frame_color = int(color[1:], 16)
    layer.dither_pattern = dither
    view.insert_layer(view.end_layers(), layer)

box = view.active_cellview().cell.dbbox()
size = int(width)
height = max(1, int(size * box.height() / box.width()))
view.save_image_with_options(image, size, height, 0, 1, 0, box, False)
