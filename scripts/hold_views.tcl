# ---------------------------------------------------------------------------
# hold_views.tcl  FF hold of a routed top's input-port paths, as the flow reads it
# ---------------------------------------------------------------------------

# The flow's two-corner session on the routed database, as its routed repair
# reads it: SS and FF loaded, the wires extracted, the port budgets' early
# references picked at FF. For each input port, the worst hold slack at FF
# of the paths from it, one line a port, for comparison with sign-off's
# single-corner reading of the same paths.
source flow/lib.tcl
source flow/scan.tcl
source flow/spares.tcl
source $::env(FLOW_HOOKS)
source flow/$::env(FLOW_LEVEL)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

set mode $::env(HOLD_MODE)
set ::sdc_file [regsub {\.func\.sdc$} $::sdc_file ".$mode.sdc"]
set ::clock_tree_built 1
open_stage final $timing_corners
extract_for_timing $::kit_dir/rcx_patterns.rules
read_sdc $::sdc_file
if {[info exists ::port_references_by_corner]} {
    split_port_references $timing_corners
}

set output [open $::env(HOLD_OUT) w]
set fast [lindex $timing_corners end]
set count 0
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set paths [find_timing_paths -path_delay min -from $port -scene $fast]
    if {![llength $paths]} continue
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "" || $slack eq "INF"} continue
    set end [get_full_name [get_property [lindex $paths 0] endpoint]]
    puts $output [format "%s\t%s\t%.4f" $name $end [expr {$slack / 1000.0}]]
    incr count
}
close $output
if {$count == 0} {
    error "hold_views: no input-port path was timed"
}
puts "hold_views: $count input ports, $mode, FF"
