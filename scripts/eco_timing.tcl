# ---------------------------------------------------------------------------
# eco_timing.tcl  slack of the paths through a revision's spare cells
# ---------------------------------------------------------------------------

proc fail {message} {
    puts "eco_timing: error: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc existing {path} {
    if {![file isfile $path]} {
        fail "no file $path"
    }
    return $path
}

# ---------------------------------------------------------------- inputs
# One corner a session, with the tile's timing view of that corner.
set corner  [setting ECO_CORNER]
set suffix  [dict get {ss SS tt TT ff FF} $corner]
set mode    [setting ECO_MODE]
set netlist [existing [setting ECO_NETLIST]]
set spef    [existing [setting ECO_SPEF]]
set tile    [existing [setting ECO_TILE_VIEW]]
set prefix  [setting ECO_NET_PREFIX]

set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]]
        if {[llength $files] == 0} {
            fail "no $group $vt $suffix library in $lib_dir"
        }
        read_liberty [lindex $files 0]
    }
}
read_liberty [existing $lib_dir/fakeram_256x64.lib]
read_liberty $tile

read_verilog $netlist
link_design tomur_tac
set ::clock_tree_built 1
read_sdc [existing constraints/tomur_tac.$mode.sdc]
read_spef $spef

# ---------------------------------------------------------------- the change's cells
# Every cell that drives a net of the change, and the spare flop, whose D
# is such a net.
set drivers {}
foreach net [get_nets $prefix*] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers $pin
    }
}
if {[llength $drivers] == 0} {
    fail "no net starts with $prefix"
}
puts "eco_timing: [llength $drivers] outputs of the change's cells, $corner, $mode"

# ---------------------------------------------------------------- slack by clock
set found 0
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    foreach {check label} {max setup min hold} {
        set paths [find_timing_paths -through $drivers -to [get_clocks $name] -path_delay $check \
                       -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} continue
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        puts [format "FIGURE eco_%s_%s_%s_%s_ps %.1f" $label $name $mode $corner $slack]
        puts [format "eco_timing: %s %s %s %s: %.1f ps from %s to %s" $label $name $mode $corner \
            $slack $start $end]
        report_checks -through $drivers -to [get_clocks $name] -path_delay $check -digits 1 -fields {slew cap}
        incr found
        if {$slack < 0} {
            puts "eco_timing: negative $label slack on $name"
            set ::negative 1
        }
    }
}
if {$found == 0} {
    fail "no timed path runs through the change's cells"
}
exit [expr {[info exists ::negative] ? 1 : 0}]
