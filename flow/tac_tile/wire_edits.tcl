# ---------------------------------------------------------------------------
# wire_edits.tcl  hand edits of the routed tile's wires, made by the fill stage
# ---------------------------------------------------------------------------
#
# Each edit names a net, the elements of its wire that go and those that
# come, in database units (nm): segments {LAYER x1 y1 x2 y2}, vias
# {VIA x y}. edit_wire stops the stage if an element to be taken out is not
# there, so an edit cannot outlive the routing that it was written for.
#
# Net _06641_ at OR2x2 _42174_ (B pin, cell at 120.366, 47.790 um, FS).
# The router met the B pin from two M2 tracks, at y = 47.907 and 47.943 um,
# with a V1 on each, and joined them by an M1 patch straight across the pin's
# stub over the stub's own V0. The V0 then lies inside M1 on every side,
# which the kit's deck flags as V0.M1.AUX.3 (the top's sign-off run TS6 found
# it in tile 4; scripts/v0_flush.py finds it, and no other, in the whole
# tile). Both V1s move 36 nm left onto the pin's upright bar (x = 120.393 um,
# on the via grid, where the bar is 18 nm wide like the via), and the two M2
# segments end there. The bar joins them as the patch did, and no M1 is
# added across a V0.
edit_wire _06641_ {
    {M1 120429 47907 120429 47925}
    {M1 120429 47925 120429 47943}
    {VIA12 120429 47907}
    {VIA12 120429 47943}
    {M2 120141 47943 120429 47943}
    {M2 120429 47907 122085 47907}
} {
    {M2 120141 47943 120393 47943}
    {M2 120393 47907 122085 47907}
    {VIA12 120393 47907}
    {VIA12 120393 47943}
}
