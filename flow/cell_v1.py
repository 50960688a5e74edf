"""Lists the V1 cuts that lie near a cell's top or bottom edge, from the kit's
cell layouts.

The power grid drops a via stack from each M5 strap to every M1 rail, and its
V1 cuts sit on the rail. Some cells hold V1 cuts of their own close to the
rail that their LEF abstracts leave out (SDFHx1 has one 36 nm from its lower
edge that is in no OBS), so neither the placer nor the router sees them; the
DRC deck's corner spacing rule between V1 cuts (30 nm) then fails beside the
grid's vias. The global route stage reads this table and turns such cells
about their vertical axis where a cut of the grid stands too close.

Usage: python cell_v1.py OUT GDS...   (writes: master x0 y0 x1 y1, in nm)
"""
import sys

import klayout.db as db

NEAR_NM = 45  # a cut whose edge lies this close to a cell edge is listed


def main():
    out, paths = sys.argv[1], sys.argv[2:]
    if not paths:
        sys.exit("cell_v1.py: no GDS given")
    rows = []
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        v1 = layout.find_layer(21, 0)
        boundary = layout.find_layer(100, 0)
        if v1 is None:
            sys.exit(f"cell_v1.py: {path} has no V1 layer (21/0)")
        scale = layout.dbu * 1000.0
        for cell in layout.each_cell():
            # the cell's height is the row's: 270 nm
            height = 270
            for shape in cell.shapes(v1).each():
                box = shape.bbox()
                x0, y0 = round(box.left * scale), round(box.bottom * scale)
                x1, y1 = round(box.right * scale), round(box.top * scale)
                if y0 <= NEAR_NM or y1 >= height - NEAR_NM:
                    rows.append(f"{cell.name} {x0} {y0} {x1} {y1}")
    if not rows:
        sys.exit("cell_v1.py: no cut found near a cell edge, which the kit's scan flops have")
    with open(out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"cell_v1: {len(rows)} cuts near cell edges in "
          f"{len({r.split()[0] for r in rows})} cells")


if __name__ == "__main__":
    main()
