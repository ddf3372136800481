# ---------------------------------------------------------------------------
# route.tcl  detailed routing and antenna repair
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
# A level that repairs hold again on the global routes routes that stage.
open_stage [expr {[info exists route_from] ? $route_from : "7_groute"}] $timing_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# ---------------------------------------------------------------- routing
set report_dir $::env(FLOW_OUT)/reports/8_route
file mkdir $report_dir
detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -via_in_pin_bottom_layer [lindex $route_via_in_pin 0] -via_in_pin_top_layer [lindex $route_via_in_pin 1]

# ---------------------------------------------------------------- antennas
set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
if {$antenna_count > 0} {
    repair_antennas
    detailed_route -output_drc $report_dir/route_drc.rpt \
        -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -via_in_pin_bottom_layer [lindex $route_via_in_pin 0] -via_in_pin_top_layer [lindex $route_via_in_pin 1]
    set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
}
puts "route: $antenna_count antenna violations"

save_stage 8_route
