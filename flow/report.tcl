# ---------------------------------------------------------------------------
# report.tcl  placed timing and design checks at the slow corner
# ---------------------------------------------------------------------------

set report_dir $::env(FLOW_OUT)/reports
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

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set summary [open $report_dir/summary.txt w]
puts $summary [format "wns_ps      %.1f" [expr {min(0.0, $wns)}]]
puts $summary [format "tns_ps      %.1f" $tns]
puts $summary [format "worst_ps    %.1f" $wns]
puts $summary [format "hold_ps     %.1f" [worst_slack -min]]
puts $summary [format "cells       %d" [llength [get_cells *]]]
close $summary
puts [format "placed timing at SS: WNS %.1f ps, TNS %.1f ps" [expr {min(0.0, $wns)}] $tns]
