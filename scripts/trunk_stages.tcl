# ---------------------------------------------------------------------------
# trunk_stages.tcl  cell and wire delay of each clk trunk stage
# ---------------------------------------------------------------------------

# One corner a session, on the routed database and its extracted wires. For
# each trunk buffer from the clk port to the taps, in the order of the path
# to the farthest tap, the wire from the driver before it and its own cell
# delay, midway between early and late, with its wire length.
source flow/lib.tcl
source flow/scan.tcl
source flow/spares.tcl
source $::env(FLOW_HOOKS)
source flow/$::env(FLOW_LEVEL)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

set corner $::env(TIMING_CORNER)
set ::clock_tree_built 1
open_stage final $corner
read_spef [stage_file final spef]
read_sdc $::sdc_file

proc rise_at {pin} {
    with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "trunk_stages: no clk arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set block  [ord::get_db_block]
set output [open $::env(TIMING_OUT) w]
puts $output [format "%-44s %-20s %8s %8s %8s %9s" stage cell wire_ps cell_ps total_ps wire_um]
set count 0
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[string match clk_trunk* [$inst getName]] ? [$inst getName] : [continue]}}]] {
    set cell [$block findInst $inst]
    set input [[$cell findITerm A] getNet]
    set driver [driver_of $input]
    if {$driver eq "NULL"} {
        set from 0.0
    } else {
        set from [rise_at [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
    set at_a [rise_at $inst/A]
    set at_y [rise_at $inst/Y]
    puts $output [format "%-44s %-20s %8.1f %8.1f %8.1f %9.1f" $inst [[$cell getMaster] getName] \
        [expr {$at_a - $from}] [expr {$at_y - $at_a}] $at_y [wire_length $input]]
    incr count
}
close $output
if {$count == 0} {
    error "trunk_stages: no trunk buffer"
}
puts "trunk_stages: $count trunk buffers at $corner"
