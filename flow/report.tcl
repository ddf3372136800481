# ---------------------------------------------------------------------------
# report.tcl  timing, clock and design reports of one stage
# ---------------------------------------------------------------------------

if {![info exists report_stage]} {
    set report_stage $stage
}
set report_dir $::env(FLOW_OUT)/reports/$report_stage
file mkdir $report_dir

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1                          > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators                 > $report_dir/electrical.rpt
check_setup -verbose                                                                  > $report_dir/check_setup.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 1               > $report_dir/setup_ends.rpt
report_design_area                                                                    > $report_dir/area.rpt

# by capturing clock
foreach clock [all_clocks] {
    report_checks -path_delay max -to $clock -group_path_count 5 -format end -digits 1 >> $report_dir/setup_ends.rpt
}

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    report_clock_skew -digits 1                                                       > $report_dir/clock_skew.rpt
    report_clock_skew -hold -digits 1                                                >> $report_dir/clock_skew.rpt
}

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
with_output_to_variable area_text { report_design_area }
regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area_text -> area utilization
set logic_cells [llength [get_cells -filter "ref_name !~ FILLER* && ref_name !~ TAPCELL*" *]]

set summary [open $report_dir/summary.txt w]
puts $summary [format "wns_ps        %.1f" [expr {min(0.0, $wns)}]]
puts $summary [format "tns_ps        %.1f" $tns]
puts $summary [format "worst_ps      %.1f" $wns]
puts $summary [format "hold_ps       %.1f" $hold]
puts $summary [format "hold_tns_ps   %.1f" [total_negative_slack -min]]
puts $summary [format "cells         %d" $logic_cells]
puts $summary [format "area_um2      %.0f" $area]
puts $summary [format "utilization   %.1f" $utilization]
close $summary
puts [format "$report_stage timing: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, %d cells, %.0f um2" \
    [expr {min(0.0, $wns)}] $tns $hold $logic_cells $area]
