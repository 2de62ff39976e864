# Layout picture from the boxes of layout_picture.tcl, run as klayout -zz -r with -rd boxes= -rd png=
import re

import pya

# Cell colours by unit, first match wins
CELLS = [
    (r"g_front\[[02]\]", 0x5aa83a),
    (r"g_front\[", 0x9ad870),
    (r"g_back\[[02]\]", 0x2c62b0),
    (r"g_back\[", 0x78a8e8),
    (r"u_record_bank$", 0xf08a24),
    (r"u_delay_buffer$|u_record_memory$", 0x9b6cc8),
    (r"u_interval_sum$", 0xe8c520),
    (r"framing$", 0x20b8c8),
    (r"\[0\]\.u_estimator$", 0x3a9a40),
    (r"u_estimator$", 0x98d880),
    (r"u_demap_unit$", 0x1f9e94),
    (r"\[0\]\.u_broadcast$", 0x2c62b0),
    (r"u_broadcast$", 0x78a8e8),
    (r"u_pilot_unit$", 0xe060b0),
    (r"u_axi_", 0xf08a24),
    (r"u_output_bank$", 0xe8c520),
    (r"\(clock\)|\(buffer\)|_gate$", 0xd83030),
    (r"\(filler\)", 0xe4e4e4),
    (r".", 0x8c6450),
]

# Partition blocks and SRAMs, drawn over the cells
MACROS = [
    (r"u_partition_\d+$", 0xd5dde6),
    (r".", 0x505050),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
cell_layers = [layout.layer(index, 0) for index in range(len(CELLS))]
macro_layers = [layout.layer(len(CELLS) + index, 0) for index in range(len(MACROS))]
outline = layout.layer(len(CELLS) + len(MACROS), 0)


def layer_of(name, classes, layers):
    for (pattern, fill), layer in zip(classes, layers):
        if re.search(pattern, name):
            return layer


# Boxes, with the names of partition blocks
with open(boxes) as lines:
    for line in lines:
        fields = line.split()
        box = pya.DBox(*[float(value) for value in fields[1:5]])
        if fields[0] == "die":
            die = box
            top.shapes(outline).insert(box)
        elif fields[0] == "cell":
            top.shapes(layer_of(fields[5], CELLS, cell_layers)).insert(box)
        elif fields[0] == "macro":
            layer = layer_of(fields[5], MACROS, macro_layers)
            top.shapes(layer).insert(box)
            if layer == macro_layers[0]:
                label = pya.DText(fields[5], box.center().x, box.center().y)
                label.size = box.width() / 15
                label.halign = pya.HAlign.HAlignCenter
                label.valign = pya.VAlign.VAlignCenter
                top.shapes(outline).insert(label)

# Layers in drawing order, later ones on top
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "2")
view.clear_layers()


def show(layer, fill, frame, dither):
    node = pya.LayerPropertiesNode()
    node.source_layer_index = layer
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


for (pattern, fill), layer in zip(CELLS, cell_layers):
    show(layer, fill, fill, 0)
for (pattern, fill), layer in zip(MACROS, macro_layers):
    show(layer, fill, 0x000000, 0)
show(outline, 0x000000, 0x000000, 1)

# Picture about 400 pixels on its long side
scale = 400 / max(die.width(), die.height())
width = round(die.width() * scale)
height = round(die.height() * scale)
view.save_image_with_options(png, width, height, 3, 3, 0, die.enlarged(1.0, 1.0), False)
