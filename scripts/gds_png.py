"""Draws a GDS's signal wiring (M3 to M7) to a PNG; M2 is left out, since
the cells' own M2 would hide it, and so are the grid's M8 and M9.

Usage: $PYTHON_EXE scripts/gds_png.py LAYOUT.gds OUT.png [WIDTH]
"""
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 layers, drawn bottom up
LAYERS = [
    ("M3", 30, "#20b020"),
    ("M4", 40, "#e08000"),
    ("M5", 50, "#c02020"),
    ("M6", 60, "#8040c0"),
    ("M7", 70, "#00a0a0"),
]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    path, out = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = top.dbbox()
    if box.empty():
        sys.exit(f"gds_png.py: {path} is empty")
    height = int(width * box.height() / box.width())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(path, True)
    view.max_hier()
    view.clear_layers()
    drawn = 0
    for name, number, color in LAYERS:
        if layout.find_layer(number, 0) is None:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.name = name
        props.fill_color = int(color[1:], 16)
        props.frame_color = int(color[1:], 16)
        props.dither_pattern = 0
        props.width = 0
        props.transparent = False
        view.insert_layer(view.end_layers(), props)
        drawn += 1
    if drawn == 0:
        sys.exit(f"gds_png.py: {path} has none of the metal layers")
    view.zoom_box(box)
    view.save_image(out, width, height)
    print(f"gds_png: {out}, {width} x {height} pixels, {drawn} layers")


if __name__ == "__main__":
    main()
