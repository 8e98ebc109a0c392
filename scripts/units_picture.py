import struct
import zlib

import pya

# Called as: klayout -zz -r scripts/units_picture.py -rd cells_file=... -rd png_file=...

# UNIT COLOURS
# In data-flow order, the geometry path first, then the pixel path.
colours = {
    "pkt_rx": 0x800000, "regs": 0x9a6324, "edge_step": 0xe6194b, "xsort": 0xf58231, "span_fill": 0xffd11a,
    "pix_rx": 0x000075, "pix_fifo": 0x4363d8, "group_fifo": 0xaaffc3, "run_cut": 0x42d4f4, "run_label": 0x3cb44b,
    "blob_acc": 0x911eb4, "blob_match": 0xf032e6, "res_tx": 0x469990, "rst_sync": 0x000000, "clock_tree": 0xc8c8c8,
    "unattributed": 0x808080,
}

view = pya.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.01
top = layout.create_cell("ace")
layers = {}


def layer_of(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


# Labels are drawn as polygons, so that they scale with the die and read at any image size.
font = pya.TextGenerator.default_generator()


def label(text, x, y, size, backing=True, centred=True):
    shapes = font.text(text, layout.dbu, size / font.dheight())
    box = shapes.bbox()
    anchor = box.center().x if centred else box.left
    shapes.move(pya.Vector(round(x / layout.dbu) - anchor, round(y / layout.dbu) - box.center().y))
    if backing:
        top.shapes(layer_of("backing")).insert(shapes.bbox().enlarged(round(0.15 * size / layout.dbu)))
    top.shapes(layer_of("label")).insert(shapes)


# PLACED OBJECTS
centres = {}
run = "?"
with open(cells_file) as handle:  # noqa: F821
    for line in handle:
        kind, name, *fields = line.split()
        if kind == "run":
            run = name
            continue
        box = pya.DBox(*(float(value) for value in fields))
        if kind == "cell":
            top.shapes(layer_of(name)).insert(box)
            centres.setdefault(name, ([], []))
            centres[name][0].append(box.center().x)
            centres[name][1].append(box.center().y)
        elif kind == "macro":
            top.shapes(layer_of("macro")).insert(box)
            wrapper = name.split(".")[-2]
            label(wrapper, box.center().x, box.center().y, 40.0)
        elif kind == "pin":
            top.shapes(layer_of("pin")).insert(box.enlarged(4.0, 4.0))
        elif kind == "die":
            die = box
            top.shapes(layer_of("die")).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                                          pya.DPoint(box.right, box.bottom), box.p1], 4.0))

# UNIT NAMES AT THEIR MEDIAN CELL
for name, (x, y) in centres.items():
    if name not in ("clock_tree", "unattributed", "rst_sync"):
        label(name, sorted(x)[len(x) // 2], sorted(y)[len(y) // 2], 46.0)

# LEGEND
# Beside the die, one swatch a unit in data-flow order.
units = [name for name in colours if name in centres]
left = die.right + 80.0
step = die.height() / (len(units) + 2)
label(run, left, die.top - step / 2, 0.5 * step, backing=False, centred=False)
for number, name in enumerate(units):
    y = die.top - (number + 1.5) * step
    top.shapes(layer_of(name)).insert(pya.DBox(left, y - 0.3 * step, left + 0.6 * step, y + 0.3 * step))
    label(name.replace("clock_tree", "clock tree"), left + 0.8 * step, y, 0.4 * step, backing=False, centred=False)

# DISPLAY
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.select_cell(top.cell_index(), index)
view.clear_layers()
# Later layers are drawn on top, so the cells go first and the labels last.
above = ["macro", "pin", "die", "backing", "label"]
for name in sorted(layers, key=lambda name: above.index(name) if name in above else -1):
    layer = layers[name]
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    node.dither_pattern = 0
    if name in colours:
        node.fill_color = colours[name]
        node.frame_color = colours[name]
    elif name == "macro":
        node.fill_color = 0xffffff
        node.frame_color = 0x000000
        node.width = 2
    elif name == "backing":
        node.fill_color = 0xffffff
        node.frame_color = 0xffffff
    elif name in ("pin", "die", "label"):
        node.fill_color = 0x000000
        node.frame_color = 0x000000
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1100, 720)  # noqa: F821

# A text chunk names the generator, ahead of the image end.
with open(png_file, "rb") as handle:  # noqa: F821
    image = handle.read()
text = f"Comment\0Standard cells of {run} by unit, written by scripts/units_picture.py (make units)".encode()
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
end = image.rindex(b"IEND") - 4
with open(png_file, "wb") as handle:  # noqa: F821
    handle.write(image[:end] + chunk + image[end:])
print(f"[INFO] wrote {png_file}")  # noqa: F821
