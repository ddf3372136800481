# ---------------------------------------------------------------------------
# cell_v0.py  table of the kit cells' V0s and their M1
# ---------------------------------------------------------------------------
#
# The cells' LEF holds no V0, so the fill stage takes them from the cells'
# GDS. Each line gives a cell, a layer and a box in nm, in the cell's own
# frame: every V0, and the boxes of the merged M1 that meets a V0.
#
# usage: python3 scripts/cell_v0.py TABLE GDS...

import sys

import klayout.db as db

V0 = (18, 0)
M1 = (19, 0)


def main(argv):
    if len(argv) < 3:
        print("usage: cell_v0.py TABLE GDS...")
        return 2
    rows = []
    seen = set()
    for path in argv[2:]:
        layout = db.Layout()
        layout.read(path)
        nm = layout.dbu * 1000
        v0_layer = layout.find_layer(*V0)
        m1_layer = layout.find_layer(*M1)
        if v0_layer is None or m1_layer is None:
            print(f"cell_v0: {path} has no V0 or no M1 layer")
            return 1
        for cell in layout.each_cell():
            if cell.name in seen:
                continue
            seen.add(cell.name)
            v0 = db.Region(cell.begin_shapes_rec(v0_layer))
            if v0.is_empty():
                continue
            m1 = db.Region(cell.begin_shapes_rec(m1_layer)).merged().interacting(v0)
            boxes = [("V0", polygon.bbox()) for polygon in v0.each() if polygon.is_box()]
            if len(boxes) != v0.count():
                print(f"cell_v0: {cell.name} has a V0 that is not a box")
                return 1
            for polygon in m1.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
                if not polygon.is_box():
                    print(f"cell_v0: {cell.name} has M1 at an angle")
                    return 1
                boxes.append(("M1", polygon.bbox()))
            for layer, box in boxes:
                values = [value * nm for value in (box.left, box.bottom, box.right, box.top)]
                rows.append(f"{cell.name} {layer} " + " ".join(f"{value:g}" for value in values))

    with open(argv[1], "w") as table:
        table.write("\n".join(rows) + "\n")
    print(f"cell_v0: {len(seen)} cells, {sum(' V0 ' in row for row in rows)} V0 boxes in {argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
