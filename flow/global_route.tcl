# ---------------------------------------------------------------------------
# global_route.tcl  global routes, congestion and timing on routes
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
open_stage 6_cts $timing_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- capacity
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# ---------------------------------------------------------------- routes
set report_dir $::env(FLOW_OUT)/reports/7_groute
file mkdir $report_dir
global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
# A grade picks the port budgets' reference registers again on the routes.
if {[info exists port_references_by_corner]} {
    split_port_references $timing_corners
}

set report_stage 7_groute_before
source flow/report.tcl

# ---------------------------------------------------------------- repair on routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
boundary_hold $hold_margin
repair_hold -hold_margin $hold_margin {*}$hold_repair_options

# Setup repair takes buffers off the nets that case analysis holds, so
# their limits are repaired once more, with room left for routed wires.
repair_held_nets $held_ports -slew_margin $slew_margin
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing

save_stage 7_groute

# ---------------------------------------------------------------- reports
set report_stage 7_groute
source flow/report.tcl
