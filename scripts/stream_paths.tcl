# ---------------------------------------------------------------------------
# stream_paths.tcl  worst path of each stream-port class, in full
# ---------------------------------------------------------------------------

# One mode and one corner a session, as sign-off loads them: setup paths at
# SS, hold paths at FF. The classes are st_valid to the ingress clock gates'
# enables and to the valid register, st_data to the ingress data register,
# and every path to st_ready. Each report expands the clock paths, so that
# the budget, the reference register's and the capturing register's clock
# arrivals, their derates, the port buffer, the wires, the hold cells and
# the setup or hold time can be read apart.
source flow/lib.tcl
source flow/scan.tcl
source flow/spares.tcl
source $::env(FLOW_HOOKS)
source flow/$::env(FLOW_LEVEL)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set kind   [dict get {ss max ff min} $corner]
set ::sdc_file [regsub {\.func\.sdc$} $::sdc_file ".$mode.sdc"]
if {![file exists $::sdc_file]} {
    error "stream_paths: no constraints $::sdc_file"
}

set ::clock_tree_built 1
open_stage $::env(TIMING_STAGE) $corner
switch $::env(TIMING_PARASITICS) {
    global_routing { estimate_parasitics -global_routing }
    placement      { estimate_parasitics -placement }
    default        { read_spef $::env(TIMING_PARASITICS) }
}
read_sdc $::sdc_file

set output [open $::env(TIMING_OUT) w]
puts $output [format "stream_paths: %s %s %s %s, mean clk arrival %.1f ps" $::env(FLOW_LEVEL) $::env(TIMING_STAGE) \
    $mode $corner [mean_clock_arrival clk $corner]]
set classes [list \
    "st_valid to the clock gates' enables" [list -from [get_ports st_valid] -to [get_pins -quiet u_ingress.u_data_gate.u_cell*/ENA]] \
    "st_valid to the valid register"       [list -from [get_ports st_valid] -to [get_pins -quiet {u_ingress.valid*/D}]] \
    "st_data to the data register"         [list -from [get_ports {st_data[*]}]] \
    "to st_ready"                          [list -to [get_ports st_ready]]]
foreach {name options} $classes {
    puts $output "=== $kind: $name"
    with_output_to_variable text {
        report_checks -path_delay $kind {*}$options -format full_clock_expanded -digits 1 -fields {cap slew fanout}
    }
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        close $output
        error "stream_paths: no $kind path for $name"
    }
    puts $output $text
    regexp {(-?[0-9.]+)\s+slack} $text -> slack
    puts "stream_paths: $mode $corner $kind $name: $slack ps"
}
close $output
