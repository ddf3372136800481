# ---------------------------------------------------------------------------
# swap.tcl  scan flop swap after the floorplan
# ---------------------------------------------------------------------------

open_stage 3_power
scan_swap $scan_enable
save_stage 4_scan
