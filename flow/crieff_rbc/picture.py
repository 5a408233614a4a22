import pya

import re

# Run by klayout -zz with gds, image, width and the SRAMs' LEFs (lefs) given by
# -rd. Drawn: the cells' boundaries, the SRAMs, the partitions' outlines and
# the top's pins, each pin stretched inwards so that the pin bands show at this
# scale. The SRAMs have no layout, so their outlines come from their LEFs.
sizes = {}
for lef in lefs.split():
    text = open(lef).read()
    for name, x, y in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(x), float(y))

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
cells = layout.layer(100, 0)
srams = layout.layer(1000, 0)
outlines = layout.layer(1001, 0)
pins = layout.layer(1002, 0)
pin_layers = [layout.layer(number, 2) for number in (50, 70)]
pin_depth = 4.0

for instance in top.each_inst():
    child = instance.cell
    if child.name != "rbc_bank":
        continue
    frame = instance.dcplx_trans * child.dbbox()
    top.shapes(outlines).insert(pya.DPath([frame.p1, pya.DPoint(frame.left, frame.top), frame.p2,
                                           pya.DPoint(frame.right, frame.bottom), frame.p1], 0.8))
    for inner in child.each_inst():
        if inner.cell.name in sizes:
            x, y = sizes[inner.cell.name]
            box = instance.dcplx_trans * inner.dcplx_trans * pya.DBox(0, 0, x, y)
            top.shapes(srams).insert(box)

die = top.dbbox()
for layer in pin_layers:
    for shape in top.shapes(layer).each():
        box = shape.dbbox()
        if box.bottom <= die.bottom + 1:
            top.shapes(pins).insert(pya.DBox(box.left, die.bottom, box.right, die.bottom + pin_depth))
        elif box.top >= die.top - 1:
            top.shapes(pins).insert(pya.DBox(box.left, die.top - pin_depth, box.right, die.top))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
styles = [
    (cells, "#c8c8c8", 0),
    (srams, "#3b6fb6", 0),
    (pins, "#d0463c", 0),
    (outlines, "#202020", 0),
]
for index, color, dither in styles:
    info = layout.get_info(index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

size = int(width)
height = max(1, int(size * die.height() / die.width()))
view.save_image_with_options(image, size, height, 0, 1, 0, die, False)
