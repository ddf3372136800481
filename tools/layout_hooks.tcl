# ---------------------------------------------------------------------------
# layout_hooks.tcl  the layout tool's own commands behind flow procs
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- clock tree
# The tree builder takes limits on clock-pin slew and on skew directly.
proc build_clock_tree {buffers root slew skew} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root \
        -max_slew $slew -max_skew $skew -apply_ndr none
}

# ---------------------------------------------------------------- held nets
# Case analysis hides the slew of the nets that it holds, the scan enable
# tree among them, though sign-off counts it. Those nets are repaired with
# the hold lifted, and the constraints are then read again.
proc repair_held_nets {port args} {
    unset_case_analysis [get_ports $port]
    repair_design -case_ports {*}$args
    read_sdc $::sdc_file
}

# ---------------------------------------------------------------- extraction
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# ---------------------------------------------------------------- routed repair
# Each round repairs on extracted wires, routes the touched nets again and
# is taken back if it made the design worse.
proc repair_routed {rounds setup hold rules bottom top via_in_pin hold_options} {
    repair_routed_timing -rounds $rounds -setup_margin $setup -hold_margin $hold \
        -extract_args [list -ext_model_file $rules] \
        -hold_args $hold_options \
        -design_args [list -case_ports] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top \
                         -via_in_pin_bottom_layer [lindex $via_in_pin 0] -via_in_pin_top_layer [lindex $via_in_pin 1]]
}

# ---------------------------------------------------------------- noise cures
# The repair also cures nets against switching neighbours, which no limit
# asks for. The setting is kept in the database, for every later stage.
proc skip_noise_cures {} {
    set_signoff_parts -noise_cures 0
}

# ---------------------------------------------------------------- net layers
# Nets that the routers and repairs keep to a range of layers, as far as
# pin access allows. The setting is kept in the database.
proc keep_routing_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}
