# ---------------------------------------------------------------------------
# tomur_tac-g1250.shift.sdc  G1250 top constraints, scan shift mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
create_clock -name tck  -period 5000 [get_ports tck]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens the clamps, so tile chains reach the top's scan outputs,
# and hands the resets to their ports.
set_case_analysis 1 [get_ports test_mode]
# The tester holds every reset port inactive while it shifts, so in test
# mode, where the ports drive the flops' resets directly, no reset moves.
set_case_analysis 1 [get_ports {rst_n presetn trst_n}]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The log SRAM has only a typical view, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clk interfaces
set clk_edge [at_mean_arrival clk]

# test stream
set_input_delay  {*}$clk_edge -max 490 [get_ports {st_valid st_data[*]}]
set_input_delay  {*}$clk_edge -min 0   [get_ports {st_valid st_data[*]}]
set_output_delay {*}$clk_edge -max 490 [get_ports st_ready]
set_output_delay {*}$clk_edge -min 0   [get_ports st_ready]

# cluster channels
set_input_delay  {*}$clk_edge -max 320 [get_ports {ch_so[*]}]
set_input_delay  {*}$clk_edge -min 0   [get_ports {ch_so[*]}]
set_output_delay {*}$clk_edge -max 320 [get_ports {ch_si[*] ch_wrp[*]}]
set_output_delay {*}$clk_edge -min 0   [get_ports {ch_si[*] ch_wrp[*]}]

# ---------------------------------------------------------------- pclk interfaces
set pclk_edge [at_mean_arrival pclk]

# APB, idle while shifting, keeps its functional share of the period
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_edge -max 2000 $apb_inputs
set_input_delay  {*}$pclk_edge -min 0    $apb_inputs
set_output_delay {*}$pclk_edge -max 2000 $apb_outputs
set_output_delay {*}$pclk_edge -min 0    $apb_outputs

# ---------------------------------------------------------------- tck interfaces
set tck_edge [at_mean_arrival tck]

# TAP, unused while shifting, keeps its functional share of the period
set_input_delay  {*}$tck_edge -max 2000 [get_ports {tms tdi}]
set_input_delay  {*}$tck_edge -min 0    [get_ports {tms tdi}]
set_output_delay {*}$tck_edge -max 2000 [get_ports tdo]
set_output_delay {*}$tck_edge -min 0    [get_ports tdo]

# ---------------------------------------------------------------- scan ports
# Tile t, chain k is scan bit 20t+k, where chain 19 shifts on tck and the
# others on clk. The top's own chains 160 to 165 shift on clk, 166 on pclk
# and 167 on tck.
set clk_scan_in {}
set clk_scan_out {}
set tck_scan_in {}
set tck_scan_out {}
for {set bit 0} {$bit < 168} {incr bit} {
    if {($bit < 160 && $bit % 20 == 19) || $bit == 167} {
        lappend tck_scan_in "scan_in\[$bit\]"
        lappend tck_scan_out "scan_out\[$bit\]"
    } elseif {$bit != 166} {
        lappend clk_scan_in "scan_in\[$bit\]"
        lappend clk_scan_out "scan_out\[$bit\]"
    }
}
set_input_delay  {*}$clk_edge  -max 2000 [get_ports $clk_scan_in]
set_input_delay  {*}$clk_edge  -min 0    [get_ports $clk_scan_in]
set_output_delay {*}$clk_edge  -max 2000 [get_ports $clk_scan_out]
set_output_delay {*}$clk_edge  -min 0    [get_ports $clk_scan_out]
set_input_delay  {*}$pclk_edge -max 2000 [get_ports {scan_in[166]}]
set_input_delay  {*}$pclk_edge -min 0    [get_ports {scan_in[166]}]
set_output_delay {*}$pclk_edge -max 2000 [get_ports {scan_out[166]}]
set_output_delay {*}$pclk_edge -min 0    [get_ports {scan_out[166]}]
set_input_delay  {*}$tck_edge  -max 2000 [get_ports $tck_scan_in]
set_input_delay  {*}$tck_edge  -min 0    [get_ports $tck_scan_in]
set_output_delay {*}$tck_edge  -max 2000 [get_ports $tck_scan_out]
set_output_delay {*}$tck_edge  -min 0    [get_ports $tck_scan_out]

# ---------------------------------------------------------------- asynchronous inputs
set_input_delay 0 [get_ports tst_pwr_good]

# A low power-good sets the power-lost flop without a clock, and the flop's
# clocked paths into clk logic keep the crossing bounds below. This bound only
# limits how late the flag is set. Within half a pclk period it is set before
# the pclk synchronizer's copy of the port can fall, at least one pclk period
# after the port.
set_max_delay 2000  -ignore_clock_latency -from [get_ports tst_pwr_good]
# Power-good changes at any time, so it has no hold requirement.
set_false_path -hold -from [get_ports tst_pwr_good]

# With test_mode holding the clamps open, the power-lost flop reaches a port
# only through the ingress stall on st_ready. While shifting, the stream is
# idle and the tester samples only the scan outputs, so no port samples a
# change of the flag as data.
set_false_path -from [get_cells {u_power_seq.u_lost.g_set.u_cell}] -to [all_outputs]

# ---------------------------------------------------------------- crossings
# Log reads and sequencer commands cross from pclk to clk as toggles through
# synchronizers with their data held, so one functional clk period bounds them.
set_max_delay 800  -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Held data has no hold requirement.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Acknowledges and read data return from clk to pclk held, within one functional clk period.
set_max_delay 800  -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Held data has no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The tiles-usable status and the snapshots cross from clk to tck held.
set_max_delay 800  -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Held data has no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
