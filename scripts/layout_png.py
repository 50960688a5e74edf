"""Draws the placed instances of scripts/layout_boxes.tcl's list, coloured by unit, as a PNG."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "macro": 0x404040,
    "u_snoop_filter": 0xd62728,
    "u_link_tx": 0xff7f0e,
    "u_link_rx": 0xbcbd22,
    "u_emu_tx": 0x2ca02c,
    "u_emu_rx": 0x17becf,
    "queues": 0x1f77b4,
    "u_ingress_lines": 0x9467bd,
    "u_egress_lines": 0x8c564b,
    "u_csr": 0xe377c2,
    "other": 0xa0a0a0,
}

boxes_file, png_file = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("csa")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}
outline = layout.layer(100, 0)

with open(boxes_file) as stream:
    for line in stream:
        group, *numbers = line.split()
        x0, y0, x1, y1 = (round(float(number) * 1000) for number in numbers)
        if group == "die":
            top.shapes(outline).insert(db.Box(x0, y0, x1, y1))
            continue
        if group.endswith("_queue"):
            group = "queues"
        top.shapes(layers.get(group, layers["other"])).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for name, layer in list(layers.items()) + [("die", outline)]:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = COLOURS.get(name, 0xffffff)
    node.frame_color = COLOURS.get(name, 0x000000)
    node.dither_pattern = 0 if name != "die" else 1
    node.width = 0 if name != "die" else 2
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 560, 820)
