# ---------------------------------------------------------------------------
# check_floorplan.tcl  placed level against its floorplan and scan plan
# ---------------------------------------------------------------------------

set level $::env(FLOW_LEVEL)
source flow/lib.tcl
source flow/scan.tcl
source flow/$level/setup.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set faults {}
set notes  {}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc fault {text} {
    lappend ::faults $text
}

proc note {text} {
    lappend ::notes $text
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return $box
        }
    }
    return NULL
}

proc pin_layer {bterm} {
    set box [pin_box $bterm]
    return [expr {$box eq "NULL" ? "" : [[$box getTechLayer] getName]}]
}

proc pin_x {bterm} {
    set box [pin_box $bterm]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc on_edge {bterm edge} {
    set box [pin_box $bterm]
    if {$box eq "NULL"} {
        return 0
    }
    switch $edge {
        north { return [expr {[$box yMax] == [$::die yMax]}] }
        south { return [expr {[$box yMin] == [$::die yMin]}] }
        west  { return [expr {[$box xMin] == [$::die xMin]}] }
        east  { return [expr {[$box xMax] == [$::die xMax]}] }
    }
}

proc standard_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            lappend cells $inst
        }
    }
    return $cells
}

# ---------------------------------------------------------------- utilization
# Cells and taps over the core, less the macros. With the planned growth of
# the clock tree and repair, the level must still land on its target.
set cell_area 0.0
foreach inst [standard_cells] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box dx]] * [um [$box dy]]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {$cell_area / $row_area}]
note [format "utilization %.3f of the rows (%.0f um2 of cells in %.0f um2)" $utilization $cell_area $row_area]

if {$design eq "tac_tile"} {
    set projected [expr {$utilization * (1 + $growth)}]
    note [format "projected final utilization %.3f against %.2f" $projected $target_utilization]
    if {$utilization > $target_utilization} {
        fault [format "utilization %.3f is already over the final target %.2f" $utilization $target_utilization]
    }
    if {abs($projected - $target_utilization) > 0.06} {
        fault [format "projected utilization %.3f is more than 0.06 from %.2f" $projected $target_utilization]
    }

    # aspect and long edge
    set ratio [expr {double([$core dx]) / [$core dy]}]
    note [format "core %.3f x %.3f um, ratio %.2f" [um [$core dx]] [um [$core dy]] $ratio]
    if {abs($ratio - $aspect) > 0.1} {
        fault [format "core ratio %.2f is not %.1f with the long edge north" $ratio $aspect]
    }
}

# ---------------------------------------------------------------- keep-outs
foreach inst [standard_cells] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fault "cell [$inst getName] lies outside the core"
        break
    }
}

if {$design eq "tomur_tac"} {
    set tiles {}
    set srams {}
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            tac_tile       { lappend tiles $inst }
            fakeram_256x64 { lappend srams $inst }
        }
    }
    if {[llength $tiles] != $tile_count} {
        fault "[llength $tiles] tiles placed, $tile_count planned"
    }
    if {[llength $srams] != 2} {
        fault "[llength $srams] SRAMs placed, 2 planned"
    }
    set tile_top [tcl::mathfunc::max {*}[lmap tile $tiles { [$tile getBBox] yMax }]]

    # no rows beside or over the tiles, so VDD rails never meet VDD_TST
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] < $tile_top} {
            fault "row [$row getName] lies in the tile row"
        }
    }

    # The tile row and its channels hold no cell. The SRAMs' halos hold none
    # once legalized, so at global placement only repair buffers that sit on
    # the SRAM pins may still overlap them, up to one percent of the cells.
    # Cells are judged by their centres.
    set halos {}
    set halo [expr {round($sram_halo * $dbu)}]
    foreach sram $srams {
        set box [$sram getBBox]
        lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set in_row 0
    set in_halo 0
    set cells [standard_cells]
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set point [list $x $y [expr {$x + 1}] [expr {$y + 1}]]
        if {$y < $tile_top} {
            incr in_row
        }
        foreach keep $halos {
            if {[box_overlaps $point $keep]} {
                incr in_halo
            }
        }
    }
    note "$in_halo cells in the SRAM halos before legalization"
    if {$in_row} {
        fault "$in_row cells lie in the tile row or its channels"
    }
    if {$in_halo > 0.01 * [llength $cells]} {
        fault "$in_halo cells lie in the SRAM halos"
    }

    # macro orientation
    foreach tile $tiles {
        if {[$tile getOrient] ne "R0"} {
            fault "tile [$tile getName] is [$tile getOrient], not R0"
        }
    }
    # Banks upright, the pin edge facing the die's centre.
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    foreach sram $srams {
        if {[$sram getOrient] ni {R0 MY}} {
            fault "SRAM [$sram getName] is [$sram getOrient], not upright (R0 or MY)"
        }
        set box [$sram getBBox]
        if {[$box dx] > [$box dy]} {
            fault "SRAM [$sram getName] does not stand upright"
        }
        set pin [[$sram findITerm $sram_clock_pin] getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set near_edge [expr {abs([$box xMin] - $middle) < abs([$box xMax] - $middle) ? [$box xMin] : [$box xMax]}]
        if {abs($pin_x - $near_edge) > [$box dx] / 4} {
            fault "SRAM [$sram getName] has its pin edge away from the centre"
        }
    }

    # one SRAM either side of the die's centre, in the strip
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set sides {}
    foreach sram $srams {
        set box [$sram getBBox]
        if {[$box xMax] <= $centre} {
            lappend sides west
        } elseif {[$box xMin] >= $centre} {
            lappend sides east
        }
        if {[$box xMin] > $centre + [$box dx] + [$box dy] || [$box xMax] < $centre - [$box dx] - [$box dy]} {
            fault "SRAM [$sram getName] is not beside the centre"
        }
    }
    if {[lsort $sides] ne {east west}} {
        fault "the SRAMs do not lie one either side of the centre"
    }

    # tile row along the south edge with plain channels of the planned width
    set by_x [lsort -integer -index 0 [lmap tile $tiles { list [[$tile getBBox] xMin] $tile }]]
    set channel_width [expr {$tile_pitch - [um [[[lindex $tiles 0] getMaster] getWidth]]}]
    set previous ""
    foreach item $by_x {
        set box [[lindex $item 1] getBBox]
        if {[$box yMin] != [$core yMin]} {
            fault "tile [[lindex $item 1] getName] does not stand on the core's south edge"
        }
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [$previous xMax]}]]
            if {abs($gap - $channel_width) > 0.01 || $gap > 10.0} {
                fault [format "channel west of %s is %.3f um, planned %.3f" [[lindex $item 1] getName] $gap $channel_width]
            }
        }
        set previous $box
    }

    # strip height
    set row_y0 [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
    set row_y1 [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] yMax }]]
    note [format "strip rows span %.2f um" [um [expr {$row_y1 - $row_y0}]]]
    if {[um [expr {$row_y1 - $row_y0}]] < $strip_height - 0.01} {
        fault [format "the strip is %.2f um tall, planned %.2f um" [um [expr {$row_y1 - $row_y0}]] $strip_height]
    }

    # Each channel clamp lies over its own tile, between its pin and port.
    set far 0
    foreach tile $tiles {
        regexp {(\d+)\D*$} [$tile getName] -> t
        set box [$tile getBBox]
        set half [expr {round($channel_width * $dbu / 2)}]
        for {set bit 0} {$bit < 160} {incr bit} {
            set clamp [$block findInst "g_clamp\[$t\].u_clamp.g_bit\[$bit\].u_and"]
            if {$clamp eq "NULL"} {
                fault "clamp $bit of tile $t is missing"
                continue
            }
            set x [lindex [flop_center $clamp] 0]
            if {$x < [$box xMin] - $half || $x > [$box xMax] + $half} {
                incr far
            }
        }
    }
    if {$far} {
        fault "$far channel clamps lie outside their tile's columns"
    }

    # So does each cell on a channel port's net, the port buffer.
    set far 0
    foreach tile $tiles {
        regexp {(\d+)\D*$} [$tile getName] -> t
        set box [$tile getBBox]
        set half [expr {round($channel_width * $dbu / 2)}]
        foreach {bus width} {ch_si 128 ch_so 128 ch_wrp 32} {
            for {set bit [expr {$width * $t}]} {$bit < $width * ($t + 1)} {incr bit} {
                set net [[$block findBTerm "$bus\[$bit\]"] getNet]
                foreach iterm [$net getITerms] {
                    set x [lindex [flop_center [$iterm getInst]] 0]
                    if {$x < [$box xMin] - $half || $x > [$box xMax] + $half} {
                        incr far
                    }
                }
            }
        }
    }
    if {$far} {
        fault "$far cells on channel ports lie outside their tile's columns"
    }
}

# ---------------------------------------------------------------- pins
proc bundle_pins {core} {
    set pins {}
    for {set k 0} {$k < 16} {incr k} {
        set bit [expr {16 * $core + $k}]
        lappend pins "ch_si\[$bit\]" "ch_so\[$bit\]"
        if {$k % 4 == 3} {
            lappend pins "ch_wrp\[[expr {4 * $core + $k / 4}]\]"
        }
    }
    return $pins
}

proc bus_pins {name width} {
    set pins {}
    for {set i 0} {$i < $width} {incr i} {
        lappend pins "$name\[$i\]"
    }
    return $pins
}

if {$design eq "tac_tile"} {
    # Every pin on the north edge, on M5, west to east in the fixed order.
    set order {}
    for {set c 0} {$c < 4} {incr c} {
        set order [concat $order [bundle_pins $c]]
    }
    set order [concat $order clk rst_n st_valid [bus_pins st_data 64] st_room \
        [bus_pins rec_added 4] rec_valid [bus_pins rec_data 64] rec_idle rec_pop \
        seg_select seg_capture seg_shift seg_update seg_tdi seg_tdo \
        tck seg_rst_n [bus_pins tile_id 3] \
        scan_en [bus_pins scan_in 20] [bus_pins scan_out 20]]
    for {set c 4} {$c < 8} {incr c} {
        set order [concat $order [bundle_pins $c]]
    }
    set signal_pins [lmap bterm [$block getBTerms] {
        expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
    }]
    if {[lsort $signal_pins] ne [lsort $order]} {
        fault "the pin order does not list exactly the tile's [llength $signal_pins] signal ports"
    }
    set last -1
    foreach name $order {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} continue
        if {![on_edge $bterm north]} {
            fault "pin $name is not on the north edge"
            continue
        }
        if {[pin_layer $bterm] ne $pin_layer} {
            fault "pin $name is on [pin_layer $bterm], not $pin_layer"
        }
        set x [pin_x $bterm]
        if {$x <= $last} {
            fault "pin $name breaks the west-to-east order"
        }
        set last $x
    }

    # The supply pins are the M6 straps.
    foreach net {VDD_TST VSS} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL" || [pin_layer $bterm] ne "M6"} {
            fault "supply $net has no pin on M6"
        }
    }
} else {
    # Channel pins straight above their tile's pins on M5, the stream and clk
    # on M7 at the north edge, and all the rest on the west edge.
    set tile_master [[lindex $tiles 0] getMaster]
    foreach tile $tiles {
        regexp {(\d+)\D*$} [$tile getName] -> t
        set origin [lindex [$tile getOrigin] 0]
        foreach mterm [$tile_master getMTerms] {
            if {![regexp {^(ch_si|ch_so|ch_wrp)\[(\d+)\]$} [$mterm getName] -> bus bit]} continue
            set width [expr {$bus eq "ch_wrp" ? 32 : 128}]
            set name "$bus\[[expr {$width * $t + $bit}]\]"
            set bterm [$block findBTerm $name]
            set box [$mterm getBBox]
            set x [expr {$origin + ([$box xMin] + [$box xMax]) / 2}]
            if {![on_edge $bterm north] || [pin_layer $bterm] ne $channel_pin_layer || [pin_x $bterm] != $x} {
                fault "pin $name is not on $channel_pin_layer straight above its tile pin"
            }
        }
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || [regexp {^ch_} $name]} continue
        if {$name in {clk st_valid st_ready} || [string match st_data* $name]} {
            if {![on_edge $bterm north] || [pin_layer $bterm] ne $stream_pin_layer} {
                fault "pin $name is not on $stream_pin_layer at the north edge"
            } elseif {abs([pin_x $bterm] - ([$die xMin] + [$die xMax]) / 2) > 20 * $dbu} {
                fault "pin $name is not at the centre of the north edge"
            }
        } elseif {![on_edge $bterm west]} {
            fault "pin $name is not on the west edge"
        }
    }

    # Rows of the strip lie under every bundle, between the SRAMs and tiles
    # too: at least 30 of them (8.1 um) below the banks' halos.
    set strip_rows [$block getRows]
    set bank_floor [expr {[tcl::mathfunc::min {*}[lmap sram $srams { [$sram getBBox] yMin }]] - round($sram_halo * $dbu)}]
    foreach tile $tiles {
        regexp {(\d+)\D*$} [$tile getName] -> t
        for {set c 0} {$c < 8} {incr c} {
            set xs [lmap name [bundle_pins $c] {
                regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
                set width [expr {$bus eq "ch_wrp" ? 32 : 128}]
                pin_x [$block findBTerm "$bus\[[expr {$width * $t + $bit}]\]"]
            }]
            set x0 [tcl::mathfunc::min {*}$xs]
            set x1 [tcl::mathfunc::max {*}$xs]
            set covered 0
            foreach row $strip_rows {
                set box [$row getBBox]
                if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMax] <= $bank_floor} {
                    incr covered
                }
            }
            if {$covered < 30} {
                fault "bundle of core [expr {8 * $t + $c}] has $covered rows under it"
            }
        }
    }
}

# ---------------------------------------------------------------- chains
# Walk each chain from its scan input, through the buffers that repair put
# on its links and the scan-enable gate at its end: one clock, at most the
# limit, no synchronizer's first stage at either end, and every scan flop in
# exactly one chain.
proc link_targets {net} {
    set flops {}
    set ports {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName] $inverted
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
                lappend flops $inst
                if {$inverted} {
                    fault "the scan link to [$inst getName] passes an odd number of inverters"
                }
            } elseif {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet] $inverted
            } elseif {[string match INV* $master]} {
                lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
            } elseif {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
                lappend nets [[$inst findITerm Y] getNet] $inverted
            }
        }
    }
    return [list $flops $ports]
}

set visited {}
set port $scan_first_port
dict for {clock count} $scan_chains {
    for {set k 0} {$k < $count} {incr k} {
        set net [[$block findBTerm "scan_in\[$port\]"] getNet]
        set length 0
        set last ""
        set clocks {}
        set ended 0
        while {$net ne "NULL" && $length <= $scan_chain_limit} {
            lassign [link_targets $net] flops ports
            if {[llength $flops] > 1} {
                fault "chain $port forks after $length flops"
                break
            }
            if {[llength $flops] == 0} {
                set ended [expr {[dict exists $ports "scan_out\[$port\]"] &&
                                 ![dict get $ports "scan_out\[$port\]"]}]
                break
            }
            set next [lindex $flops 0]
            if {[dict exists $visited [$next getName]]} {
                fault "chain $port meets flop [$next getName] a second time"
                break
            }
            dict set visited [$next getName] $port
            dict set clocks [clock_source [[$next findITerm CLK] getNet]] 1
            if {$length == 0 && [is_sync_first_stage $next $clock [dict keys $scan_chains]]} {
                fault "chain $port starts on [$next getName], a synchronizer's first stage"
            }
            set last $next
            incr length
            set net [[$next findITerm QN] getNet]
        }
        if {!$ended} {
            fault "chain $port does not end on scan_out\[$port\]"
        } elseif {$last ne "" && [is_sync_first_stage $last $clock [dict keys $scan_chains]]} {
            fault "chain $port ends on [$last getName], a synchronizer's first stage"
        }
        if {$length > $scan_chain_limit} {
            fault "chain $port holds over $scan_chain_limit flops"
        }
        if {[dict keys $clocks] ne [list $clock]} {
            fault "chain $port runs on [dict keys $clocks], planned on $clock"
        }
        if {$length == 0} {
            fault "chain $port is empty"
        }
        incr port
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
        if {![dict exists $visited [$inst getName]]} {
            fault "scan flop [$inst getName] is in no chain"
        }
    }
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        fault "flop [$inst getName] was not swapped to a scan flop"
    }
}
note "[dict size $visited] of $scan_flops scan flops in [expr {$port - $scan_first_port}] chains"

# Spare flops are scan flops, on the chains like the rest.
set spares 0
set spare_area 0.0
set spare_flops 0
set spare_chained 0
foreach inst [standard_cells] {
    if {![string match $spare_prefix* [$inst getName]]} continue
    set master [$inst getMaster]
    incr spares
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[is_scan_flop $inst]} {
        incr spare_flops
        incr spare_chained [dict exists $visited [$inst getName]]
    }
}
note [format "%d spare cells, %.1f um2, %d of %d spare flops in chains" $spares $spare_area $spare_chained $spare_flops]

# ---------------------------------------------------------------- routing layers
set limits [open signoff/$level.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
note "signal routing up to [[$tech findRoutingLayer $max_level] getName], limit $top_layer"
if {$max_level > $top_level} {
    fault "signals may route on [[$tech findRoutingLayer $max_level] getName], above $top_layer"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set layer [pin_layer $bterm]
    if {$layer eq ""} {
        fault "pin [$bterm getName] is not placed"
    } elseif {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        fault "pin [$bterm getName] is on $layer, above $top_layer"
    }
}

# ---------------------------------------------------------------- verdict
foreach line $notes {
    puts "check_floorplan: $line"
}
foreach line [lrange $faults 0 29] {
    puts "check_floorplan: FAIL $line"
}
if {[llength $faults]} {
    error "check_floorplan: $level fails [llength $faults] checks"
}
puts "check_floorplan: $level passes"
