# ---------------------------------------------------------------------------
# make_cases.py  two small layouts for scripts/v0_flush.py
# ---------------------------------------------------------------------------
#
# good.gds: an 18 nm V0 under an M1 stub of the same width, and a second V0
# under an upright M1 bar with a V1 landing patch beside it.
# bad.gds:  the same, plus an M1 patch across the stub right over its V0, so
# that M1 passes the V0 on every side, as the router once drew it.
# The check must pass the first and fail the second on exactly one V0.
#
# usage: python3 tests/cases/v0_flush/make_cases.py OUT_DIR

import os
import sys

import klayout.db as db


def layout(bad):
    ly = db.Layout()
    ly.dbu = 0.00025
    top = ly.create_cell("cases")
    v0 = ly.layer(18, 0)
    m1 = ly.layer(19, 0)

    def box(layer, x1, y1, x2, y2):
        top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    # a pin stub, 18 nm tall, with its V0 at the stub's end
    box(m1, 0.018, 0.126, 0.077, 0.144)
    box(v0, 0.054, 0.126, 0.072, 0.144)
    # an upright bar with a V0 and an M1 landing that only lengthens it
    box(m1, 0.200, 0.027, 0.218, 0.200)
    box(v0, 0.200, 0.090, 0.218, 0.108)
    box(m1, 0.200, 0.180, 0.218, 0.240)
    if bad:
        # a patch 18 nm wide from 0.108 to 0.162 across the stub over its V0
        box(m1, 0.054, 0.108, 0.072, 0.162)
    return ly


def main(argv):
    if len(argv) != 2:
        print("usage: make_cases.py OUT_DIR")
        return 2
    os.makedirs(argv[1], exist_ok=True)
    for name, bad in (("good", False), ("bad", True)):
        layout(bad).write(os.path.join(argv[1], f"{name}.gds"))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
