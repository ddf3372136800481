# ---------------------------------------------------------------------------
# lib.tcl  kit loading and stage files of the layout flow
# ---------------------------------------------------------------------------

set ::kit_dir $::env(FLOW_HOME)/platforms/asap7
set ::lef_dir $::kit_dir/lef
set ::lib_dir $::kit_dir/lib/NLDM

# ---------------------------------------------------------------- kit
# Each group of the kit's Liberty comes in one release for every corner.
set ::kit_releases {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}

proc kit_liberty {corner} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        dict for {group release} $::kit_releases {
            lappend files {*}[glob $::lib_dir/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_${release}.lib*]
        }
    }
    lappend files $::lib_dir/fakeram_256x64.lib
    return $files
}

# A block's timing view is named for its corner, as in tac_tile_ss.lib.
proc corner_view {view corner} {
    return [regsub {_ss\.lib$} $view "_$corner.lib"]
}

proc read_kit_views {{corners ss}} {
    read_lef $::lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $::lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $::lef_dir/fakeram_256x64.lef
    foreach abstract $::abstracts {
        read_lef $abstract
    }

    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach file [kit_liberty $corner] {
            read_liberty {*}$scope $file
        }
        foreach view $::timing_views {
            read_liberty {*}$scope [corner_view $view $corner]
        }
    }
    suppress_message STA 1212
}

# The same cells are barred as in synthesis, and scan flops come in only by swap.
proc bar_cells {} {
    set_dont_use {
        DFFHQx4_ASAP7_75t_*
        SDF*_ASAP7_75t_*
        ICG*_ASAP7_75t_*
        *x1p*_ASAP7_75t_*
        *xp*_ASAP7_75t_*
        DFF*_ASAP7_75t_L  DFF*_ASAP7_75t_SL
        DHL*_ASAP7_75t_L  DHL*_ASAP7_75t_SL
        DLL*_ASAP7_75t_L  DLL*_ASAP7_75t_SL
    }
}

# Hold repair. A level may name the only buffers that it takes as hold
# cells (hold_cells), those that cost the least delay at SS for what they
# give at FF; the others are barred while it runs.
proc repair_hold {args} {
    with_hold_cells [list repair_timing -hold {*}$args]
}

# Runs SCRIPT with the buffers other than the hold cells barred, if the
# level names hold cells.
proc with_hold_cells {script} {
    if {![info exists ::hold_cells]} {
        uplevel 1 $script
        return
    }
    set others [lsort -unique [lmap cell [get_lib_cells {*/BUF* */HB*}] {
        set name [get_name $cell]
        expr {$name in $::hold_cells ? [continue] : $name}
    }]]
    set_dont_use $others
    set failed [catch {uplevel 1 $script} message options]
    unset_dont_use $others
    bar_cells
    if {$failed} {
        return -options $options $message
    }
}

proc wire_values {} {
    source $::kit_dir/setRC.tcl
}

# ---------------------------------------------------------------- stages
proc stage_file {stage suffix} {
    return $::env(FLOW_OUT)/$stage.$suffix
}

proc open_stage {stage {corners ss}} {
    read_kit_views $corners
    read_db [stage_file $stage odb]
    read_sdc $::sdc_file
    if {[info exists ::port_references_by_corner] && [llength $corners] > 1} {
        split_port_references $corners
    }
    wire_values
    bar_cells
}

# ---------------------------------------------------------------- port references
# With several corners loaded, a port budget counts from one reference
# register, chosen near the mean arrival at every corner, while sign-off
# loads one corner at a time and takes the register nearest that corner's
# mean. A grade may have the late budgets count from the register nearest
# the slow corner's mean and the early ones from the fast corner's, so that
# setup at the one and hold at the other read as sign-off reads them. The
# constraints are read again through commands that swap the reference.
proc split_port_references {corners} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return
    }
    set slow [lindex $corners 0]
    set fast [lindex $corners end]
    set ::port_references {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set found [::clock_arrival::sinks $name]
        foreach {side corner} [list max $slow min $fast] {
            if {![dict exists $found $corner]} {
                error "split_port_references: no arrivals of $name at $corner"
            }
            set pins [dict get $found $corner]
            set mean [::clock_arrival::mean $pins]
            set best ""
            set best_gap inf
            dict for {pin time} $pins {
                set gap [expr {abs($time - $mean)}]
                if {$gap < $best_gap} {
                    set best $pin
                    set best_gap $gap
                }
            }
            dict set ::port_references $name $side $best
        }
    }

    foreach command {set_input_delay set_output_delay} {
        if {[info commands ::flow_$command] eq ""} {
            rename ::$command ::flow_$command
            proc ::$command {args} [string map [list COMMAND $command] {
                set at [lsearch -exact $args -reference_pin]
                set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
                set side [expr {"-min" in $args ? "min" : ("-max" in $args ? "max" : "")}]
                if {$at >= 0 && $side ne "" && [dict exists $::port_references $clock $side]} {
                    lset args [expr {$at + 1}] [dict get $::port_references $clock $side]
                }
                ::flow_COMMAND {*}$args
            }]
        }
    }
    read_sdc $::sdc_file
    dict for {clock sides} $::port_references {
        puts "ports: $clock budgets count from [get_full_name [dict get $sides max]] (late)\
              and [get_full_name [dict get $sides min]] (early)"
    }
}

proc save_stage {stage} {
    write_db  [stage_file $stage odb]
    write_def [stage_file $stage def]
}

# Area of the standard cells in um2, with every DFFHQN counted as its scan twin.
proc scan_cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_R$} [$master getName] -> size]} {
            set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_R]
        }
        set total [expr {$total + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $total
}

# Hold at a block's clk ports is repaired to a margin of its own. The
# constraints give those ports a minimum delay of 0, which moves by the
# difference for the repair, and the constraints are read again afterwards.
proc boundary_hold {margin} {
    if {![info exists ::boundary_hold_margin]} {
        return
    }
    set shift [expr {$margin - $::boundary_hold_margin}]
    set_input_delay  {*}$::clk_edge -min $shift [get_ports $::boundary_inputs]
    set_output_delay {*}$::clk_edge -min $shift [get_ports $::boundary_outputs]
}

# ---------------------------------------------------------------- wire edits
# A net's routing as a list of elements in database units: a segment is
# {LAYER x1 y1 x2 y2} with its lower left end first, a via {VIA x y}, a patch
# {LAYER x y RECT dx1 dy1 dx2 dy2}. Only plain routed paths are read; any
# other wire form stops the stage, since edit_wire could not write it back.
proc wire_elements {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "wire edit: [$net getName] has no wire"
    }
    set dec [odb::dbWireDecoder]
    $dec begin $wire
    set elements {}
    set layer ""
    set last {}
    while {1} {
        set op [$dec next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $odb::dbWireDecoder_PATH} {
            if {[$dec getWireType] ne "ROUTED"} {
                error "wire edit: [$net getName] has a [$dec getWireType] path"
            }
            set layer [[$dec getLayer] getName]
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            set point [$dec getPoint]
            if {[llength $last]} {
                lappend elements [wire_segment $layer {*}$last {*}$point]
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [$dec getTechVia]
            lappend elements [list [$via getName] {*}$last]
            if {$layer eq [[$via getBottomLayer] getName]} {
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$via getBottomLayer] getName]
            }
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lappend elements [list $layer {*}$last RECT {*}[$dec getRect]]
        } else {
            error "wire edit: [$net getName] holds a wire form ($op) that edit_wire does not write"
        }
    }
    return $elements
}

proc wire_segment {layer x1 y1 x2 y2} {
    if {$x2 < $x1 || ($x2 == $x1 && $y2 < $y1)} {
        return [list $layer $x2 $y2 $x1 $y1]
    }
    return [list $layer $x1 $y1 $x2 $y2]
}

# The net's wire loses each element of remove, each of which it must hold,
# and gains each of add; the rest is written back unchanged.
proc edit_wire {name remove add} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set net   [$block findNet $name]
    if {$net eq "NULL"} {
        error "wire edit: no net $name"
    }
    set elements [wire_elements $net]
    foreach element $remove {
        if {[llength $element] == 5} {
            set element [wire_segment {*}$element]
        }
        set at [lsearch -exact $elements $element]
        if {$at < 0} {
            error "wire edit: $name holds no $element"
        }
        set elements [lreplace $elements $at $at]
    }
    foreach element $add {
        if {[llength $element] == 5} {
            set element [wire_segment {*}$element]
        }
        lappend elements $element
    }

    set wire [$net getWire]
    set enc [odb::dbWireEncoder]
    $enc begin $wire
    foreach element $elements {
        if {[llength $element] == 5} {
            lassign $element layer x1 y1 x2 y2
            $enc newPath [$tech findLayer $layer] ROUTED
            $enc addPoint $x1 $y1
            $enc addPoint $x2 $y2
        } elseif {[llength $element] == 3} {
            lassign $element via x y
            set tech_via [$tech findVia $via]
            if {$tech_via eq "NULL"} {
                error "wire edit: no via $via"
            }
            $enc newPath [$tech_via getBottomLayer] ROUTED
            $enc addPoint $x $y
            $enc addTechVia $tech_via
        } else {
            lassign $element layer x y - dx1 dy1 dx2 dy2
            $enc newPath [$tech findLayer $layer] ROUTED
            $enc addPoint $x $y
            $enc addRect $dx1 $dy1 $dx2 $dy2
        }
    }
    $enc end
    puts "wire edit: $name, [llength $remove] elements taken out, [llength $add] put in"
}

proc snap {value grid} {
    return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

# {width 1 pitch 2} as -width 1 -pitch 2
proc dict_options {values} {
    set options {}
    dict for {key value} $values {
        lappend options -$key $value
    }
    return $options
}
