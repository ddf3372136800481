# ---------------------------------------------------------------------------
# tac_tile-g1250.func.sdc  G1250 tile constraints, functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- clocks
create_clock -name clk -period 800   [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- boundary
# The block's timing views leave the driver out, because write_timing_model
# would count it into every arc and the top drives these pins itself.
if {!([info exists ::timing_view] && $::timing_view)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clk interfaces
set clk_edge [at_mean_arrival clk]

# channels
set_input_delay  {*}$clk_edge -max 400 [get_ports {ch_so[*]}]
set_input_delay  {*}$clk_edge -min 0   [get_ports {ch_so[*]}]
set_output_delay {*}$clk_edge -max 400 [get_ports {ch_si[*] ch_wrp[*]}]
set_output_delay {*}$clk_edge -min 0   [get_ports {ch_si[*] ch_wrp[*]}]

# stream, records and control
set clk_inputs [get_ports {st_valid st_data[*] rec_pop rst_n tile_id[*]}]
set_input_delay  {*}$clk_edge -max 400 $clk_inputs
set_input_delay  {*}$clk_edge -min 0   $clk_inputs

set clk_outputs [get_ports {st_room rec_added[*] rec_valid rec_data[*] rec_idle}]
set_output_delay {*}$clk_edge -max 400 $clk_outputs
set_output_delay {*}$clk_edge -min 0   $clk_outputs

# ---------------------------------------------------------------- tck interfaces
set tck_edge [at_mean_arrival tck]

# segment
set tck_inputs [get_ports {seg_select seg_capture seg_shift seg_update seg_tdi seg_rst_n}]
set_input_delay  {*}$tck_edge -max 5000 $tck_inputs
set_input_delay  {*}$tck_edge -min 0    $tck_inputs
set_output_delay {*}$tck_edge -max 5000 [get_ports seg_tdo]
set_output_delay {*}$tck_edge -min 0    [get_ports seg_tdo]

# ---------------------------------------------------------------- scan ports
# Chains 0 to 18 shift on clk and chain 19 on tck. Outside shift mode the
# ports take the budgets of their clock's control ports, which these short
# paths meet, so they need no exception.
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend clk_scan_in  "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in  [get_ports $clk_scan_in]
set clk_scan_out [get_ports $clk_scan_out]
set_input_delay  {*}$clk_edge -max 400  $clk_scan_in
set_input_delay  {*}$clk_edge -min 0    $clk_scan_in
set_output_delay {*}$clk_edge -max 400  $clk_scan_out
set_output_delay {*}$clk_edge -min 0    $clk_scan_out
set_input_delay  {*}$tck_edge -max 5000 [get_ports {scan_in[19]}]
set_input_delay  {*}$tck_edge -min 0    [get_ports {scan_in[19]}]
set_output_delay {*}$tck_edge -max 5000 [get_ports {scan_out[19]}]
set_output_delay {*}$tck_edge -min 0    [get_ports {scan_out[19]}]

# ---------------------------------------------------------------- crossings
# The segment configuration is held while its update toggle passes a
# synchronizer, so it need only arrive within one clk period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# The configuration is held for many clk cycles, so it has no hold check.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The status snapshot is held until its acknowledge returns, so one clk
# period bounds it as well.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# The snapshot is held across the capture, so it has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# seg_rst_n also enters the clk domain through a synchronizer, so that path
# is bounded by the port's tck budget and one clk period after it.
set_max_delay 5800 -ignore_clock_latency -from [get_ports seg_rst_n] -to [get_clocks clk]
# The synchronized reset has no hold requirement against clk.
set_false_path -hold -from [get_ports seg_rst_n] -to [get_clocks clk]
