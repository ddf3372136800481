# ---------------------------------------------------------------------------
# stage_timing.tcl  worst paths of a stage in one mode and corner
# ---------------------------------------------------------------------------

# One session holds one mode and one corner, so that no corner's delays or
# clock arrivals leak into another's figures.
source flow/lib.tcl
source flow/scan.tcl
source flow/spares.tcl
source $::env(FLOW_HOOKS)
source flow/$::env(FLOW_LEVEL)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set count  $::env(TIMING_COUNT)
set ::sdc_file [regsub {\.func\.sdc$} $::sdc_file ".$mode.sdc"]
if {![file exists $::sdc_file]} {
    error "stage_timing: no constraints $::sdc_file"
}

set ::clock_tree_built 1
open_stage $::env(TIMING_STAGE) $corner
if {$::env(TIMING_PARASITICS) eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
# The port budgets' reference registers are picked on the estimated wires,
# as sign-off picks them on extracted ones.
read_sdc $::sdc_file

proc clock_arrival {pin kind} {
    with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
    if {![regexp {\(\S+ \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {$kind eq "max" ? $late : $early}]
}

# The clock pin of the register behind a data pin, if any
proc clock_pin_of {pin} {
    set cell [get_cells -quiet -of_objects [get_pins -quiet $pin]]
    if {$cell eq ""} {
        return ""
    }
    foreach name {CLK clk} {
        set clock_pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$clock_pin ne ""} {
            return [get_full_name $clock_pin]
        }
    }
    return ""
}

set output [open $::env(TIMING_OUT) w]

# ---------------------------------------------------------------- cells by flavour
set flavours {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr flavours $flavour
    }
}
set logic [tcl::mathop::+ {*}[dict values $flavours]]
puts $output [format "cells %d RVT %d LVT %d SLVT %d share %.2f" $logic \
    [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] \
    [expr {100.0 * [dict get $flavours SL] / max(1, $logic)}]]

foreach clock {clk pclk tck} {
    if {[get_clocks -quiet $clock] ne ""} {
        puts $output [format "latency %s mean %.1f" $clock [mean_clock_arrival $clock]]
    }
}

# ---------------------------------------------------------------- paths
foreach kind {max min} {
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    puts $output [format "summary %s %s %s worst %.1f tns %.1f" $mode $corner $check \
        [worst_slack -$kind] [total_negative_slack -$kind]]

    foreach path_end [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set points [get_property $path_end points]
        set start [get_full_name [get_property $path_end startpoint]]
        set end   [get_full_name [get_property $path_end endpoint]]

        # cell and wire delays along the data path
        set cell_delay 0.0
        set wire_delay 0.0
        set depth 0
        set previous ""
        foreach point $points {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne ""} {
                lassign $previous previous_pin previous_arrival
                set step [expr {$arrival - $previous_arrival}]
                if {[get_cells -of_objects $pin] eq [get_cells -of_objects $previous_pin]
                    && [get_property $pin direction] eq "output"} {
                    set cell_delay [expr {$cell_delay + $step}]
                    incr depth
                } else {
                    set wire_delay [expr {$wire_delay + $step}]
                }
            }
            set previous [list $pin $arrival]
        }

        # launch and capture clock arrivals at the registers' pins
        set launch_pin  [clock_pin_of $start]
        set capture_pin [clock_pin_of $end]
        set launch  [expr {$launch_pin  eq "" ? "-" : [clock_arrival $launch_pin $kind]}]
        set capture [expr {$capture_pin eq "" ? "-" : [clock_arrival $capture_pin [expr {$kind eq "max" ? "min" : "max"}]]}]
        if {$launch eq ""}  { set launch "-" }
        if {$capture eq ""} { set capture "-" }
        puts $output [format "path %s %.1f %s %s %d %.1f %.1f %s %s" $check [get_property $path_end slack] \
            $start $end $depth $cell_delay $wire_delay $launch $capture]
    }
}
close $output
puts "stage_timing: $mode $corner written"
