# ---------------------------------------------------------------------------
# hold.tcl  hold repair on global routes at one corner
# ---------------------------------------------------------------------------

# With two corners loaded, a port budget counts from one reference register
# chosen near the mean arrival at both corners, which at FF lay up to 24 ps
# from that corner's mean. Sign-off loads one corner at a time, so hold is
# repaired here in a session of each corner, with the constraints read at
# that corner alone.
set corner  $::env(FLOW_CORNER)
set from    [dict get {ss 7_groute ff 7_hold_ss} $corner]
set ::clock_tree_built 1
open_stage $from $corner
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
estimate_parasitics -global_routing
# The budgets' reference registers are picked again on the routes.
read_sdc $sdc_file

set report_stage 7_hold_${corner}_before
source flow/report.tcl

# ---------------------------------------------------------------- repair
global_route -start_incremental
boundary_hold $hold_margin
repair_hold -hold_margin $hold_margin {*}$hold_repair_options
# The slow session comes first and repairs setup by sizing, since its
# upsized cells would take hold away at FF after that session.
if {$corner eq "ss"} {
    read_sdc $sdc_file
    repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
}
repair_held_nets $held_ports -slew_margin $slew_margin
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing

save_stage [dict get {ss 7_hold_ss ff 7_hold} $corner]

set report_stage 7_hold_$corner
source flow/report.tcl
