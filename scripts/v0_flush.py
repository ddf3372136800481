# ---------------------------------------------------------------------------
# v0_flush.py  every V0 of a GDS meets the M1 edge on at least one side
# ---------------------------------------------------------------------------
#
# A V0 must be exactly as wide as the M1 above it, across that M1's length.
# The router breaks this where it lays an M1 patch across a cell's pin stub
# right over the stub's V0: the M1 then extends past the V0 on all four
# sides. Sign-off's deck samples windows of the die; this script reads every
# V0 of the given GDS, in the cells and in the routing alike.
#
# A V0 passes when at least one of its edges lies on an edge of the merged
# M1. Each V0 that fails is printed with its centre in um, and the script
# exits 1. It exits 2 when the GDS cannot be read or holds no V0 or no M1.
#
# usage: python3 scripts/v0_flush.py GDS [TOP_CELL]

import sys

import klayout.db as db

V0 = (18, 0)
M1 = (19, 0)


def main(argv):
    if len(argv) not in (2, 3):
        print("usage: v0_flush.py GDS [TOP_CELL]")
        return 2
    layout = db.Layout()
    try:
        layout.read(argv[1])
    except RuntimeError as err:
        print(f"v0_flush: cannot read {argv[1]}: {err}")
        return 2
    if len(argv) == 3:
        top = layout.cell(argv[2])
        if top is None:
            print(f"v0_flush: no cell {argv[2]} in {argv[1]}")
            return 2
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"v0_flush: {argv[1]} has {len(tops)} top cells; name one")
            return 2
        top = tops[0]

    store = db.DeepShapeStore()
    store.threads = 4
    regions = {}
    for name, (number, datatype) in (("V0", V0), ("M1", M1)):
        index = layout.find_layer(number, datatype)
        if index is None:
            print(f"v0_flush: {argv[1]} has no {name} layer ({number}/{datatype})")
            return 2
        regions[name] = db.Region(top.begin_shapes_rec(index), store)
    v0 = regions["V0"]
    m1 = regions["M1"].merged()
    if v0.is_empty() or m1.is_empty():
        print(f"v0_flush: {argv[1]} holds no V0 or no M1 shapes")
        return 2

    flush = v0.edges() & m1.edges()
    bad = v0.not_interacting(flush).flatten()
    count = v0.count()
    dbu = layout.dbu
    for polygon in bad.each():
        box = polygon.bbox()
        print(f"V0 not flush with M1 at ({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) um")
    print(f"v0_flush: {argv[1]} ({top.name}): {bad.count()} of {count} V0 shapes not flush with M1")
    return 1 if bad.count() else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
