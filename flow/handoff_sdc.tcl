# ---------------------------------------------------------------------------
# handoff_sdc.tcl  stand-alone constraints of a routed level
# ---------------------------------------------------------------------------

set level  $::env(FLOW_LEVEL)
set mode   $::env(FLOW_MODE)
set output $::env(FLOW_SDC)

source flow/lib.tcl
source flow/$level/setup.tcl
set_thread_count $::env(FLOW_THREADS)

# ---------------------------------------------------------------- routed level
# With the tree built, each port budget takes as its reference the register
# nearest the mean clock arrival at every corner of the timing views.
set ::clock_tree_built 1
set corners {ss tt ff}
read_kit_views $corners
read_db [stage_file final odb]
read_spef [stage_file final spef]
read_sdc constraints/$level.$mode.sdc

set written $output.written
write_sdc $written

# ---------------------------------------------------------------- reference pins
set stream [open $written]
set lines [split [read $stream] \n]
close $stream

set references {}
foreach line $lines {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
if {![dict size $references]} {
    error "handoff_sdc: no port budget of $level $mode has a reference pin"
}

# Arrival of the rising clock edge at a pin, midway between early and late.
proc rise_arrival {clock pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
        error "handoff_sdc: no $clock arrival at $pin at $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

set table {}
dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
        set row [format "%-6s %-60s" $clock $pin]
        foreach corner $corners {
            append row [format " %8.1f" [rise_arrival $clock $pin $corner]]
        }
        lappend table $row
        puts "handoff_sdc: $level $mode $row"
    }
}

# ---------------------------------------------------------------- output
# The driver's library is left out of set_driving_cell, so that the file
# reads at any corner.
set stream [open $output w]
puts $stream "# $level.$mode.sdc  constraints of the routed $level, $mode mode"
puts $stream "#"
puts $stream "# Port budgets count from the clock arrival at the reference pins below,"
puts $stream "# in ps, midway between early and late, on the routed parasitics."
puts $stream [format "#   %-6s %-60s %8s %8s %8s" clock "reference pin" {*}$corners]
foreach row $table {
    puts $stream "#   $row"
}
puts $stream "#"
foreach line $lines {
    puts $stream [regsub {^(set_driving_cell) -library \S+ } $line {\1 }]
}
close $stream
file delete $written
