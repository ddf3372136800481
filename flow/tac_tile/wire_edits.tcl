# ---------------------------------------------------------------------------
# wire_edits.tcl  hand edits of the routed tile's wires, made by the fill stage
# ---------------------------------------------------------------------------
#
# Each edit names a net, the elements of its wire that go and those that
# come, in database units (nm): segments {LAYER x1 y1 x2 y2}, vias
# {VIA x y}, patches {LAYER x y RECT dx1 dy1 dx2 dy2}. edit_wire stops the
# stage if an element to be taken out is not there, so an edit cannot
# outlive the routing that it was written for.
#
# In each case below the router met a pin from two neighbouring M2 tracks,
# with a V1 on each, and joined them by an M1 patch straight across the
# pin's 18 nm stub over the stub's own V0. The V0 then lies inside M1 on
# every side, which the kit's deck flags as V0.M1.AUX.3; scripts/v0_flush.py
# finds these three V0s, and no other, in the whole tile. Both V1s move onto
# a wider part of the same pin, on the via grid, where the via's M1 lies
# inside the pin, and the two M2 segments end there. The pin joins them as
# the patch did, and no M1 is drawn beyond the pin.

# OR2x2 _42174_, pin B (cell at 120.366, 47.790 um, FS): onto the upright
# bar, x 120.384 to 120.402 um, from x = 120.429 to 120.393 um.
edit_wire _06641_ {
    {M1 120429 47907 120429 47925}
    {M1 120429 47925 120429 47979}
    {VIA12 120429 47907}
    {VIA12 120429 47979}
    {M2 120069 47979 120429 47979}
    {M2 120429 47907 122085 47907}
} {
    {M2 120069 47979 120393 47979}
    {M2 120393 47907 122085 47907}
    {VIA12 120393 47907}
    {VIA12 120393 47979}
}

# OAI21x1 _29078_, pin A2 (cell at 92.070, 57.510 um, FS): onto the pin's
# 37 nm upright part, x 92.260 to 92.297 um, from x = 92.313 to 92.277 um.
edit_wire _01286_ {
    {M1 92313 57627 RECT -16 26 -9 47}
    {M1 92313 57627 RECT -16 -11 -9 8}
    {M1 92313 57627 92313 57644}
    {M1 92313 57644 92313 57663}
    {VIA12 92313 57627}
    {VIA12 92313 57663}
    {M2 91935 57663 92313 57663}
    {M2 92313 57627 92997 57627}
} {
    {M2 91935 57663 92277 57663}
    {M2 92277 57627 92997 57627}
    {VIA12 92277 57627}
    {VIA12 92277 57663}
}

# OAI21x1 _39857_, pin A2 (cell at 107.946, 20.520 um, N): onto the pin's
# 37 nm upright part, x 108.136 to 108.173 um, from x = 108.189 to 108.153 um.
edit_wire _05981_ {
    {M1 108189 20637 RECT -16 28 -9 47}
    {M1 108189 20637 RECT -16 -11 -9 10}
    {M1 108189 20637 108189 20656}
    {M1 108189 20656 108189 20673}
    {VIA12 108189 20637}
    {VIA12 108189 20673}
    {M2 107433 20673 108189 20673}
    {M2 108189 20637 108477 20637}
} {
    {M2 107433 20673 108153 20673}
    {M2 108153 20637 108477 20637}
    {VIA12 108153 20637}
    {VIA12 108153 20673}
}
