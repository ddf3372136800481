# ---------------------------------------------------------------------------
# hold_causes.tcl  scan link hold before repair, by clock branch
# ---------------------------------------------------------------------------

proc fail {message} {
    puts "hold_causes: error: $message"
    exit 1
}

foreach name {CAUSE_SDC CAUSE_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

# ---------------------------------------------------------------- design at FF
# Given a database, the script opens it on placement parasitics; sourced
# inside a stage, it takes the design and parasitics that the stage holds.
if {[info exists ::env(CAUSE_DB)]} {
    if {![file isfile $::env(CAUSE_DB)]} {
        fail "no file $::env(CAUSE_DB)"
    }
    source flow/lib.tcl
    source flow/$::env(FLOW_LEVEL)/setup.tcl
    set_thread_count $::env(FLOW_THREADS)
    read_kit_views {ss ff}
    read_db $::env(CAUSE_DB)
    set ::clock_tree_built 1
    read_sdc $::env(CAUSE_SDC)
    wire_values
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
} else {
    read_sdc $::env(CAUSE_SDC)
}

set block [ord::get_db_block]

proc clock_net {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return [[$inst findITerm CLK] getNet]
}

# Manhattan distance in um between two flops' centres.
proc link_length_um {from to} {
    set distance 0
    set centres {}
    foreach name [list $from $to] {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            fail "no instance $name"
        }
        set box [$inst getBBox]
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign $centres x1 y1 x2 y2
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([$::block getDbUnitsPerMicron])}]
}

# The branch above a leaf: the net at the input of the leaf's driver.
proc parent_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set cell [$iterm getInst]
            foreach pin {A CLK} {
                set input [$cell findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    return [[$input getNet] getName]
                }
            }
        }
    }
    return ""
}

# ---------------------------------------------------------------- links
# A scan link is a hold check at a scan input whose path starts at a flop.
set pins [get_pins -hierarchical */SI]
if {[llength $pins] == 0} {
    fail "no scan inputs"
}
set ends [find_timing_paths -to $pins -path_delay min -corner ff -group_path_count [llength $pins] \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
set stream [open $::env(CAUSE_TABLE) w]
puts $stream [format "%-8s %8s %8s %8s %8s %8s %8s %8s %8s %8s  %s" class slack skew data hold crpr uncert \
    length launch capture "launch_flop capture_flop"]
set count 0
foreach end $ends {
    if {![$end is_check]} continue
    set start_pin [get_full_name [[[$end path] start_path] pin]]
    if {![regexp {^(.*)/QN?$} $start_pin -> launch]} continue
    set capture [regsub {/SI$} [get_full_name [$end pin]] ""]

    set slack   [expr {[$end slack] * 1e12}]
    set target  [expr {[$end target_clk_arrival] * 1e12}]
    set crpr    [expr {[$end check_crpr] * 1e12}]
    set hold    [expr {[$end margin] * 1e12}]
    set uncert  [expr {[$end data_required_time] * 1e12 - $target - $crpr - $hold}]
    set source  [expr {[$end clk_skew] * 1e12 + $target + $uncert + $crpr}]
    set data    [expr {[$end data_arrival_time] * 1e12 - $source}]
    set skew    [expr {$target + $crpr - $source}]

    set launch_net  [clock_net [regsub -all {\\} $launch ""]]
    set capture_net [clock_net [regsub -all {\\} $capture ""]]
    if {$launch_net eq $capture_net} {
        set class leaf
    } elseif {[parent_net $launch_net] eq [parent_net $capture_net]} {
        set class sibling
    } else {
        set class apart
    }
    set length [link_length_um [regsub -all {\\} $launch ""] [regsub -all {\\} $capture ""]]
    puts $stream [format "%-8s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s %s" $class $slack $skew \
        $data $hold $crpr $uncert $length $source $target $launch $capture]
    incr count
}
close $stream
if {$count == 0} {
    fail "no scan link among [llength $ends] paths"
}
puts "hold_causes: $count scan links of [llength $pins] scan inputs in $::env(CAUSE_TABLE)"

# ---------------------------------------------------------------- summary
# Links by class, the number under each margin, their skew, and the least
# slack that any link would have with no skew at all.
set stream [open $::env(CAUSE_TABLE)]
gets $stream
set rows {}
while {[gets $stream line] >= 0} {
    lappend rows $line
}
close $stream
set limits {0 5 9 10 15 20}
puts [format "hold_causes: %-8s %6s %8s %8s %8s  under %s ps" class links worst skew maxskew [join $limits /]]
foreach class {leaf sibling apart} {
    set members [lsearch -all -inline -index 0 $rows $class]
    if {[llength $members] == 0} continue
    set slacks [lmap row $members { lindex $row 1 }]
    set skews  [lmap row $members { lindex $row 2 }]
    set under  [lmap limit $limits { llength [lmap slack $slacks { expr {$slack < $limit ? 1 : [continue]} }] }]
    set total  0.0
    foreach skew $skews {
        set total [expr {$total + $skew}]
    }
    puts [format "hold_causes: %-8s %6d %8.1f %8.1f %8.1f  %s" $class [llength $members] \
        [tcl::mathfunc::min {*}$slacks] [expr {$total / [llength $skews]}] \
        [tcl::mathfunc::max {*}$skews] [join $under /]]
}
set unskewed [lmap row $rows { expr {[lindex $row 1] + [lindex $row 2]} }]
puts [format "hold_causes: least slack with no skew %.1f ps" [tcl::mathfunc::min {*}$unskewed]]

# ---------------------------------------------------------------- port classes
# Hold of each port class at FF, with the constraints' derates and without
# them, so that the derates' share of each check shows.
if {[info exists ::env(CAUSE_PORT_TABLE)]} {
proc class_ends {from to} {
    set options [list -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1]
    if {$from ne ""} {
        lappend options -from [get_ports $from]
    }
    if {$to ne ""} {
        lappend options -to $to
    }
    return [lmap end [find_timing_paths {*}$options] { expr {[$end is_check] || [$end is_output_delay] ? $end : [continue]} }]
}
proc class_slacks {} {
    set slacks {}
    dict set slacks ch_so     [lmap end [class_ends "" [get_pins -quiet u_tile*/ch_so*]] { expr {[$end slack] * 1e12} }]
    dict set slacks ch_si_wrp [lmap end [class_ends "" [get_ports {ch_si* ch_wrp*}]] { expr {[$end slack] * 1e12} }]
    dict set slacks st_data   [lmap end [class_ends st_data* ""] { expr {[$end slack] * 1e12} }]
    return $slacks
}
set derated [class_slacks]
unset_timing_derate
set plain [class_slacks]
set stream [open $::env(CAUSE_PORT_TABLE) w]
puts $stream [format "%-10s %6s %9s %9s %9s %9s %9s %9s" class ends worst under5 under10 plain_worst plain_u5 plain_u10]
foreach class {ch_so ch_si_wrp st_data} {
    foreach slacks [list [dict get $derated $class] [dict get $plain $class]] {
        if {[llength $slacks] == 0} {
            fail "no hold checks for the port class $class"
        }
    }
    set n [llength [dict get $derated $class]]
    set worst [tcl::mathfunc::min {*}[dict get $derated $class]]
    set worst2 [tcl::mathfunc::min {*}[dict get $plain $class]]
    set d5  [llength [lmap s [dict get $derated $class] { expr {$s < 5 ? 1 : [continue]} }]]
    set d10 [llength [lmap s [dict get $derated $class] { expr {$s < 10 ? 1 : [continue]} }]]
    set p5  [llength [lmap s [dict get $plain $class] { expr {$s < 5 ? 1 : [continue]} }]]
    set p10 [llength [lmap s [dict get $plain $class] { expr {$s < 10 ? 1 : [continue]} }]]
    puts $stream [format "%-10s %6d %9.1f %9d %9d %9.1f %9d %9d" $class $n $worst $d5 $d10 $worst2 $p5 $p10]
}
close $stream
puts "hold_causes: port classes in $::env(CAUSE_PORT_TABLE)"
}
read_sdc $::sdc_file
