# ---------------------------------------------------------------------------
# eco.tcl  timing and limit repair on the routed database
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
open_stage 8_route $timing_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $::kit_dir/rcx_patterns.rules
set_extraction_rules_file $rules

# ---------------------------------------------------------------- before
extract_for_timing $rules
set report_stage 9_eco_before
source flow/report.tcl

# ---------------------------------------------------------------- port buffers
# A level may name input ports whose buffer an earlier repair took out. Each
# gets one again here, before the repair rounds time it on extracted wires.
if {[info exists eco_port_buffers]} {
    source flow/port_buffers.tcl
    restore_port_buffers $eco_port_buffers
}

# ---------------------------------------------------------------- repair rounds
# The held ports are left free meanwhile, so that the slew of their trees
# counts, as it does at sign-off.
unset_case_analysis [get_ports $held_ports]
boundary_hold $eco_hold_margin
# A level that names hold cells takes no other buffer here, where hold is
# repaired on routed wires too.
with_hold_cells [list repair_routed $eco_rounds $eco_setup_margin $eco_hold_margin $rules $route_bottom_layer \
    $route_top_layer $route_via_in_pin $hold_repair_options]
read_sdc $sdc_file

# ---------------------------------------------------------------- after
set antenna_count [check_antennas -report_file $::env(FLOW_OUT)/reports/9_eco_antenna.rpt]
puts "eco: $antenna_count antenna violations"
check_placement

save_stage 9_eco

extract_for_timing $rules
set report_stage 9_eco
source flow/report.tcl
