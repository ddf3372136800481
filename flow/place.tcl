# ---------------------------------------------------------------------------
# place.tcl  timing-driven global placement and chain stitching
# ---------------------------------------------------------------------------

open_stage 4_scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- first placement
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------- spare flop clocks
spare_clocks

# ---------------------------------------------------------------- chains
scan_stitch $scan_chains $scan_chain_limit $scan_first_port [stage_file scan_chains txt]

# ---------------------------------------------------------------- second placement
global_placement -timing_driven -density $place_density -incremental

# ---------------------------------------------------------------- electrical repair
# Every port that switches gets its own buffer, so that the block's pins see
# one known cell from either side.
buffer_ports
estimate_parasitics -placement
repair_design
repair_held_nets $held_ports

save_stage 5_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} [stage_file 5_place v]

# ---------------------------------------------------------------- timing at SS
set report_stage 5_place
source flow/report.tcl
