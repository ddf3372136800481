# ---------------------------------------------------------------------------
# swap.tcl  scan flop swap and spare cells after the floorplan
# ---------------------------------------------------------------------------

open_stage 3_power
scan_swap $scan_enable
spare_insert
save_stage 4_scan
