# ---------------------------------------------------------------------------
# flat_timing.tcl  flat timing of the top with its eight tiles
# ---------------------------------------------------------------------------

proc fail {message} {
    puts "flat_timing: error: $message"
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
set mode [setting FLAT_MODE]
if {$mode ni {func tiles_off shift}} {
    fail "unknown mode $mode"
}
set sdc          [existing [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/tomur_tac.$mode.sdc"}]]
set top_netlist  [existing [setting FLAT_TOP_NETLIST]]
set tile_netlist [existing [setting FLAT_TILE_NETLIST]]
# One extraction serves both corners; sta drops a block's parasitics read with -corner and -path.
set top_spef     [existing [setting FLAT_TOP_SPEF]]
set tile_spef    [existing [setting FLAT_TILE_SPEF]]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# ---------------------------------------------------------------- libraries
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            # A later release of some FF views stands beside the first, which the platform uses.
            set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]]
            if {[llength $files] == 0} {
                fail "no $group $vt $suffix library in $lib_dir"
            }
            read_liberty -corner $corner [lindex $files 0]
        }
    }
    # The SRAM has a typical view only; the SDC derates it.
    read_liberty -corner $corner [existing $lib_dir/fakeram_256x64.lib]
}

# ---------------------------------------------------------------- design
# OpenROAD keeps the netlist in its database, which needs the LEF views; sta does not.
if {[info commands read_lef] ne ""} {
    set lef_dir [setting FLOW_HOME]/platforms/asap7/lef
    foreach pattern {asap7_tech_1x_*.lef asap7sc7p5t_28_R_1x_*.lef asap7sc7p5t_28_L_1x_*.lef
                     asap7sc7p5t_28_SL_1x_*.lef fakeram_256x64.lef} {
        set files [glob -nocomplain $lef_dir/$pattern]
        if {[llength $files] != 1} {
            fail "[llength $files] LEF files $lef_dir/$pattern"
        }
        read_lef [lindex $files 0]
    }
}
read_verilog $tile_netlist
read_verilog $top_netlist
if {[info commands read_lef] ne ""} {
    link_design -hier tomur_tac
} else {
    link_design tomur_tac
}

# Each tile must be its netlist, not a timing view.
foreach tile $tiles {
    if {[llength [get_cells -quiet $tile/*]] == 0} {
        fail "$tile holds no cells of the tile's netlist"
    }
}

set ::clock_tree_built 1
read_sdc $sdc

# Port budgets count from the mean clock arrival at the registers, which a
# flat netlist moves by taking in the tiles' own registers. The top's sign-off
# times the ports against the top's mean, so port paths are left out here.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

read_spef $top_spef
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}

# Every driver of the design must take its wires from the parasitics. A
# driver without them may stand only if it is of a kind listed here with its
# reason; any other fails the check, and so does a partly annotated one.
set bare_reasons {
    no_net  "its output pin joins no net, so there is no wire and nothing to time"
    no_load "its net has no load and reaches no port, so its wire times nothing"
    tie     "a tie cell drives a constant, which no path times"
}
set work [expr {[info exists ::env(FLAT_WORK)] ? $::env(FLAT_WORK) : "build/scripts/flat_timing"}]
file mkdir $work
set annotation [file join $work annotation_$mode.txt]
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set lines [split [read $stream] "\n"]
close $stream

set unannotated -1
set partial -1
set bare {}
foreach line $lines {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set unannotated $count
        set section bare
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set partial $count
        set section partial
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        if {![info exists section]} {
            fail "driver $name listed before any count in $annotation"
        }
        if {$section eq "bare"} {
            lappend bare $name
        } else {
            puts "flat_timing: partly annotated: $name"
        }
    } elseif {[string trim $line] ne ""} {
        fail "unparsed line in $annotation: $line"
    }
}
if {$unannotated < 0 || $partial < 0} {
    fail "no count of unannotated or partly annotated drivers in $annotation"
}
if {[llength $bare] != $unannotated} {
    fail "$annotation counts $unannotated drivers without parasitics and lists [llength $bare]"
}

# Each bare driver by kind, with its cell and pin.
set unlisted {}
array set kinds {}
foreach name $bare {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || $pin eq "NULL"} {
        # An input port that drives nothing has no wire to estimate.
        set port [get_ports -quiet $name]
        if {$port eq "" || $port eq "NULL"} {
            fail "driver $name of $annotation not found"
        }
        set net [get_nets -quiet $name]
        if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 0} {
            lappend unlisted "$name (input port with loads)"
            continue
        }
        set key "no_load port"
        if {![info exists kinds($key)]} {
            set kinds($key) 0
        }
        incr kinds($key)
        continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set port [lindex [split $name /] end]
    set net [get_nets -quiet -of_objects $pin]
    if {[regexp {^TIE(HI|LO)} $master]} {
        set kind tie
    } elseif {$net eq "" || $net eq "NULL"} {
        set kind no_net
    } elseif {[llength [get_pins -quiet -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
        set kind no_load
    } else {
        set kind unlisted
        lappend unlisted "$name ($master, net [get_full_name $net])"
    }
    set key "$kind $master/$port"
    if {![info exists kinds($key)]} {
        set kinds($key) 0
    }
    incr kinds($key)
}
puts "flat_timing: $unannotated drivers without parasitics, $partial partly annotated"
foreach key [lsort [array names kinds]] {
    lassign $key kind cell_pin
    set reason [expr {[dict exists $bare_reasons $kind] ? [dict get $bare_reasons $kind] : "not a listed kind"}]
    puts [format "flat_timing: bare %-8s %-28s %5d  %s" $kind $cell_pin $kinds($key) $reason]
}
if {$partial > 0} {
    fail "$partial drivers are only partly annotated; see $annotation"
}
if {[llength $unlisted] > 0} {
    foreach item [lrange $unlisted 0 19] {
        puts "flat_timing: no parasitics: $item"
    }
    fail "[llength $unlisted] drivers have loads and no parasitics; see $annotation"
}

# ---------------------------------------------------------------- results
# Setup is closed at the slow corner, hold at both.
set failed 0
foreach {corner check} {slow max fast max slow min fast min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $check]]
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    puts [format "FIGURE flat_%s_%s_%s_ps %.1f" $name $mode $corner $slack]
    if {$slack < 0 && !($name eq "setup" && $corner eq "fast")} {
        puts "flat_timing: $name slack at $corner in $mode is negative"
        report_checks -scenes $corner -path_delay $check -group_path_count 3 -fields {slew cap} -digits 1
        set failed 1
    }
}
exit $failed
