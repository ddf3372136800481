# ---------------------------------------------------------------------------
# cts.tcl  clock tree, then timing and hold repair at SS and FF
# ---------------------------------------------------------------------------

open_stage 5_place $timing_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_placement

# ---------------------------------------------------------------- tree
# Clock wires are priced on the layer that the router gives them, not at
# the platform's mean, which is about three times too resistive for M5.
set_wire_rc -clock -layer $clock_wire_layer
build_clock_tree $clock_buffers $clock_root_buffer $clock_max_slew $clock_max_skew

# ---------------------------------------------------------------- budgets after the tree
# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# ---------------------------------------------------------------- chains on the tree
# Placement stitched the chains before the tree existed, so neighbours in a
# chain often sat on different branches, and their skew took hold buffers in
# shift mode. The chains are stitched again before any repair, each link
# priced at its length and at the hold slack that the tree's arrivals give.
scan_restitch $scan_chains $scan_chain_limit $scan_first_port [stage_file scan_chains_cts txt]
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
# The database before hold repair, for the causes of hold misses
write_db [stage_file 6_cts_prehold odb]
boundary_hold $hold_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# Setup repair takes buffers off the nets that case analysis holds, so
# their limits are repaired once more, with room left for routed wires.
repair_held_nets $held_ports -slew_margin $slew_margin
detailed_placement
check_placement

save_stage 6_cts

# ---------------------------------------------------------------- reports
set report_stage 6_cts
source flow/report.tcl
