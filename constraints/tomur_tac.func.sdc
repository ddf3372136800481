# ---------------------------------------------------------------------------
# tomur_tac.func.sdc  top constraints, functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period 889   [get_ports clk]
create_clock -name pclk -period 4000  [get_ports pclk]
create_clock -name tck  -period 20000 [get_ports tck]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode, which opens the clamps and bypasses the reset synchronizers, is off.
set_case_analysis 0 [get_ports test_mode]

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

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_edge -max 1600 $apb_inputs
set_input_delay  {*}$pclk_edge -min 0    $apb_inputs
set_output_delay {*}$pclk_edge -max 1600 $apb_outputs
set_output_delay {*}$pclk_edge -min 0    $apb_outputs

# ---------------------------------------------------------------- tck interfaces
set tck_edge [at_mean_arrival tck]

# TAP
set_input_delay  {*}$tck_edge -max 8000 [get_ports {tms tdi}]
set_input_delay  {*}$tck_edge -min 0    [get_ports {tms tdi}]
set_output_delay {*}$tck_edge -max 8000 [get_ports tdo]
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

# Scan data moves only while scan_en is 1. Here it is 0, so the first flop of
# every chain, in the top and in the tiles, takes D and never SI, and the
# tester reads scan_out only while shifting. No register therefore captures a
# clk chain's scan input or output in this mode, and their setup checks, which
# a run from the west edge to the far tiles could not meet in one clk period,
# are false. The hold checks stay.
set_false_path -setup -from [get_ports $clk_scan_in]
# The same holds for the clk chains' outputs.
set_false_path -setup -to   [get_ports $clk_scan_out]

# ---------------------------------------------------------------- asynchronous inputs
# Each reset and power-good has a zero delay on the clock that samples it,
# and the bounds below replace its timing against that clock.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports {presetn tst_pwr_good}]
set_input_delay 0 -clock tck  [get_ports trst_n]

# The clk reset asserts at any time and is released through its
# synchronizer, so its delay moves the start and the end of the reset alike.
# Within 2 ns, a tenth of the shortest assertion, a clk reset and a pclk reset
# asserted together still overlap at their synchronizers for over three pclk
# periods, which the clear of POWER_LOST by both resets needs.
set_max_delay 2000  -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# The pclk reset reaches its synchronizer within one pclk period.
set_max_delay 4000  -ignore_clock_latency -from [get_ports presetn]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports presetn]

# The TAP reset clears its flops within one tck period.
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports trst_n]

# A low power-good sets the power-lost flop without a clock, and the flop's
# clocked paths into clk logic keep the crossing bound below. This bound only
# limits how late the flag is set. Within half a pclk period it is set before
# the pclk synchronizer's copy of the port can fall, at least one pclk period
# after the port.
set_max_delay 2000  -ignore_clock_latency -from [get_ports tst_pwr_good]
# Power-good changes at any time, so it has no hold requirement.
set_false_path -hold -from [get_ports tst_pwr_good]

# A power loss sets the power-lost flop without a clock, and the clamps that
# it forces on hold every tile output at 0 until software restarts the
# sequence, so no port samples that edge as data. Its paths into registers
# keep the crossing bounds below.
set_false_path -from [get_cells {u_power_seq.u_lost.g_set.u_cell}] -to [all_outputs]

# The flop reaches tck registers only through those clamps, under the tiles'
# segment outputs, and its clocked edge clears it only with the controller in
# OFF, where the controller's own clamp enables already hold the clamps on.
# No tck register sees that edge as data, so it has no hold requirement there.
set_false_path -hold -from [get_cells {u_power_seq.u_lost.g_set.u_cell}] -to [get_clocks tck]

# ---------------------------------------------------------------- crossings
# Log reads and sequencer commands cross from pclk to clk as toggles through
# synchronizers with their data held, so one clk period bounds them.
set_max_delay 889  -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Held data has no hold requirement.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Acknowledges and read data return from clk to pclk held, within one clk period.
set_max_delay 889  -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Held data has no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Segment updates cross from tck to clk as a toggle with held data.
set_max_delay 889  -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Held data has no hold requirement.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The tiles take a power loss on rst_n, which each of their units registers.
# The flag only asserts the reset there, while the clamps already hold the
# outputs and the controller keeps the reset asserted until the flag is
# cleared, so the assertion is bounded like the reset ports.
set_max_delay 2000  -ignore_clock_latency -from [get_cells {u_power_seq.u_lost.g_set.u_cell}] -through [get_pins {u_tile*/rst_n}]

# The segment reset enters each tile as a level through the tile's own
# two-stage clk synchronizer. The tile allows its tck inputs 5 ns, and the
# TAP holds the reset for longer than a tck period. Outside test mode the
# TAP reset synchronizer is its only source.
set_max_delay 5000  -ignore_clock_latency -from [get_cells {u_tck_reset.u_stage2.g_clear.u_cell}] -through [get_pins {u_tile*/seg_rst_n}]

# The tiles-usable status and the snapshots cross from clk to tck held.
set_max_delay 889  -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Held data has no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# The clamp enable is a clk register, asynchronous to tck, and where it
# passes a clamp to a tck scan output it has to settle within that port's
# tck budget.
set_max_delay 20000 -ignore_clock_latency -from [get_clocks clk] -to [get_ports $tck_scan_out]

# The same bound holds where a clamp passes a tile's segment output into the
# SIB network. A power-down, a power loss or rst_n moves the clamp at any
# point of a scan, also under an inserted segment, whose later bits then
# read 0 and whose scan the tester repeats. The path is asynchronous to tck
# whatever its bound, which only keeps it settled within a tck period. Hold
# buffers for the segment path share that net with the clamp enable.
set_max_delay 20000 -ignore_clock_latency -from [get_cells {u_spine.clamp_off_local*}] -to [get_clocks tck]
