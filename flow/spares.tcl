# ---------------------------------------------------------------------------
# spares.tcl  spare cell groups for metal-only changes
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- plan
proc spare_master {cell} {
    return ${cell}_ASAP7_75t_$::spare_flavour
}

proc is_spare {inst} {
    return [string match $::spare_prefix* [$inst getName]]
}

# Short name of a cell in the group, from its master: nand2, sdfh, tielo.
proc spare_kind {cell} {
    regexp {^([A-Z0-9]+?)x} $cell -> kind
    return [string tolower $kind]
}

# Cells of one group as {name cell}, the ties at either end.
proc spare_members {} {
    set members [list [list tielo $::spare_tie_low]]
    foreach {cell count} $::spare_mix {
        for {set i 0} {$i < $count} {incr i} {
            set name [spare_kind $cell]
            if {$count > 1} {
                append name $i
            }
            lappend members [list $name $cell]
        }
    }
    lappend members [list tiehi $::spare_tie_high]
    return $members
}

# The rows' bounding box, which is all that placement may use.
proc spare_area {} {
    set boxes [lmap row [[ord::get_db_block] getRows] { $row getBBox }]
    return [list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] \
                 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}

# Groups as {name clock unit x y}, the centre in database units: the grid
# over the rows, then the level's groups beside named units.
proc spare_plan {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [spare_area] x0 y0 x1 y1
    lassign $::spare_pitch pitch_x pitch_y
    set columns [expr {max(1, round(($x1 - $x0) / double($dbu) / $pitch_x))}]
    set rows    [expr {max(1, round(($y1 - $y0) / double($dbu) / $pitch_y))}]
    set step_x  [expr {($x1 - $x0) / double($columns)}]
    set step_y  [expr {($y1 - $y0) / double($rows)}]
    set plan {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend plan [list c${column}r${row} $::spare_clock "" \
                [expr {round($x0 + ($column + 0.5) * $step_x)}] [expr {round($y0 + ($row + 0.5) * $step_y)}]]
        }
    }
    foreach {name clock unit x y} $::spare_groups {
        lappend plan [list $name $clock $unit [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
    return $plan
}

# ---------------------------------------------------------------- free row spans
# Free stretches of each row as {x0 x1 region}. The boxes of the regions cut
# the rows, so that a stretch lies wholly inside one region or outside all.
proc spare_free_spans {} {
    set block [ord::get_db_block]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set zones {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend zones [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
        }
    }

    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y0 [$box yMin]
        set row_y1 [$box yMax]
        set blocked {}
        foreach item $taken {
            lassign $item x0 y0 x1 y1
            if {$y0 < $row_y1 && $y1 > $row_y0} {
                lappend blocked [list $x0 $x1]
            }
        }
        set cuts {}
        set inside {}
        foreach zone $zones {
            lassign $zone x0 y0 x1 y1 region
            if {$y0 <= $row_y0 && $y1 >= $row_y1} {
                lappend cuts $x0 $x1
                lappend inside [list $x0 $x1 $region]
            } elseif {$y0 < $row_y1 && $y1 > $row_y0} {
                lappend blocked [list $x0 $x1]
            }
        }

        set free {}
        set x [$box xMin]
        foreach item [lsort -integer -index 0 $blocked] {
            lassign $item x0 x1
            set x0 [expr {min($x0, [$box xMax])}]
            if {$x0 > $x} {
                lappend free [list $x $x0]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < [$box xMax]} {
            lappend free [list $x [$box xMax]]
        }

        foreach item $free {
            lassign $item x0 x1
            set points [lsort -integer -unique [concat $x0 $x1 [lmap cut $cuts {
                expr {$cut > $x0 && $cut < $x1 ? $cut : [continue]}
            }]]]
            foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
                set region NULL
                foreach zone $inside {
                    lassign $zone zx0 zx1 zone_region
                    if {$start >= $zx0 && $end <= $zx1} {
                        set region $zone_region
                    }
                }
                dict lappend spans $row [list $start $end $region]
            }
        }
    }
    return $spans
}

# The legal spot of a group of the given width nearest its centre, as
# {row x region}, with the spans it takes marked off.
proc spare_spot {spans_name width cx cy} {
    upvar $spans_name spans
    set best {}
    set best_distance inf
    dict for {row items} $spans {
        set box [$row getBBox]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
        if {$dy >= $best_distance} continue
        set site  [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set index 0
        foreach item $items {
            lassign $item x0 x1 region
            set low  [expr {$origin + int(ceil(($x0 - $origin) / double($site))) * $site}]
            set high [expr {$origin + int(floor(($x1 - $width - $origin) / double($site))) * $site}]
            if {$low <= $high} {
                set x [expr {$origin + round(($cx - $width / 2 - $origin) / double($site)) * $site}]
                set x [expr {min(max($x, $low), $high)}]
                set distance [expr {$dy + abs($x + $width / 2 - $cx)}]
                if {$distance < $best_distance} {
                    set best [list $row $index $x $region]
                    set best_distance $distance
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "spares: no room for a group of [expr {$width / 1000.0}] um"
    }
    lassign $best row index x region
    lassign [lindex [dict get $spans $row] $index] x0 x1
    set rest {}
    if {$x > $x0} {
        lappend rest [list $x0 $x $region]
    }
    if {$x + $width < $x1} {
        lappend rest [list [expr {$x + $width}] $x1 $region]
    }
    dict set spans $row [lreplace [dict get $spans $row] $index $index {*}$rest]
    return [list $row $x $region]
}

# ---------------------------------------------------------------- groups
# Every group is created and fixed before the logic is first placed. Data
# inputs take the group's TIELO or TIEHI, outputs stay open, and the flop
# takes the scan enable and a clock, so that the tree and the chains
# take it like any other register.
proc spare_insert {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set enable [port_net $::scan_enable]
    set members [spare_members]
    set width 0
    foreach member $members {
        incr width [[$db findMaster [spare_master [lindex $member 1]]] getWidth]
    }

    set spans [spare_free_spans]
    set moved 0
    set joined 0
    foreach group [spare_plan] {
        lassign $group name clock unit cx cy
        lassign [spare_spot spans $width $cx $cy] row x region
        set y [lindex [$row getOrigin] 1]
        set prefix $::spare_prefix${name}
        set low  [odb::dbNet_create $block ${prefix}_low]
        set high [odb::dbNet_create $block ${prefix}_high]
        foreach {kind cell} [concat {*}$members] {
            set master [$db findMaster [spare_master $cell]]
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            if {$region ne "NULL"} {
                $region addInst $inst
                incr joined
            }
            incr x [$master getWidth]

            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                if {$cell eq $::spare_tie_low} {
                    $iterm connect $low
                } elseif {$cell eq $::spare_tie_high} {
                    $iterm connect $high
                } elseif {[string match SDF* $cell]} {
                    switch -- $pin {
                        D   { $iterm connect $low }
                        SE  { $iterm connect $enable }
                        CLK { $iterm connect [port_net $clock] }
                    }
                } elseif {[$iterm isInputSignal]} {
                    set tied [expr {$cell in $::spare_tied_high || "$cell/$pin" in $::spare_tied_high}]
                    $iterm connect [expr {$tied ? $high : $low}]
                }
            }
        }
        set_dont_touch [get_nets [list ${prefix}_low ${prefix}_high]]
        set box [$row getBBox]
        set moved [expr {max($moved, abs($x - $width / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy))}]
    }
    # The flops stay open to repair, since the database refuses any pin
    # change on a kept cell, and the chains, the tree and hold repair all
    # change theirs. Every SDF master is barred, so no repair can size one.
    set_dont_touch [get_cells -filter "ref_name !~ SDF*" $::spare_prefix*]
    global_connect
    set plan [spare_plan]
    puts [format "spares: %d groups of %d cells, at most %.2f um from their planned centres, %d cells in regions" \
        [llength $plan] [llength $members] [expr {$moved / double([$block getDbUnitsPerMicron])}] $joined]
}

# ---------------------------------------------------------------- clocks after placement
# Each grid group's flop takes the clock that most of its eight nearest
# registers use, now that the registers have places. The named groups keep
# the clock of their unit.
proc spare_clocks {} {
    set block [ord::get_db_block]
    set registers {}
    set spare_flops {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst] && ![is_flop $inst]} continue
        if {[is_spare $inst]} {
            lappend spare_flops $inst
        } else {
            lassign [flop_center $inst] x y
            lappend registers [list $x $y [clock_source [[$inst findITerm CLK] getNet]]]
        }
    }
    set named [lmap {name clock unit x y} $::spare_groups { set name }]
    set counts {}
    foreach flop $spare_flops {
        regexp "^$::spare_prefix\(\[^_\]+\)_" [$flop getName] -> group
        set clock [clock_source [[$flop findITerm CLK] getNet]]
        if {$group ni $named && $::spare_nearest_clock} {
            lassign [flop_center $flop] fx fy
            set nearest [lrange [lsort -integer -index 0 [lmap item $registers {
                lassign $item x y source
                list [expr {abs($x - $fx) + abs($y - $fy)}] $source
            }]] 0 7]
            set votes {}
            foreach item $nearest {
                if {[lindex $item 1] ne ""} {
                    dict incr votes [lindex $item 1]
                }
            }
            if {[dict size $votes]} {
                set clock [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
                set iterm [$flop findITerm CLK]
                $iterm disconnect
                $iterm connect [port_net $clock]
            }
        }
        dict incr counts $clock
    }
    puts "spares: flops by clock, [join [lmap {clock count} $counts { list $count on $clock }] {, }]"
}

# ---------------------------------------------------------------- census
# The spare cells of the plan, each fixed, of its planned master, abutting
# the rest of its group in one row and wired as built, and all but the
# flops kept from repair. A stage that changed any of them fails.
proc spare_census {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set faults {}
    set plan [spare_plan]
    set members [spare_members]
    set expected {}
    foreach group $plan {
        foreach member $members {
            dict set expected $::spare_prefix[lindex $group 0]_[lindex $member 0] [spare_master [lindex $member 1]]
        }
    }

    set found {}
    set area 0.0
    set flops {}
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} continue
        set name [$inst getName]
        set master [$inst getMaster]
        set cell [$master getName]
        dict set found $name 1
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {![dict exists $expected $name] || [dict get $expected $name] ne $cell} {
            lappend faults "$name is a $cell, which the plan does not hold"
            continue
        }
        if {![string match SDF* $cell] && ![$inst isDoNotTouch]} {
            lappend faults "$name is no longer kept from repair"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        regexp "^(.*)_\[^_\]+$" $name -> group
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
            if {[string match SDF* $cell]} {
                switch -- $pin {
                    D   { set good [expr {$net_name eq "${group}_low"}] }
                    SE  { set good [expr {$net ne "NULL" && [port_net $::scan_enable] eq [buffered_source $net]}] }
                    CLK { set good [expr {$net ne "NULL" && [clock_source $net] ne ""}] }
                    default { set good 1 }
                }
            } elseif {[string match TIE* $cell]} {
                set good [expr {$net_name in [list ${group}_low ${group}_high]}]
            } elseif {[$iterm isInputSignal]} {
                set good [expr {$net_name in [list ${group}_low ${group}_high]}]
            } else {
                set good [expr {$net eq "NULL"}]
            }
            if {!$good} {
                lappend faults "$name/$pin is on '$net_name'"
            }
        }
        if {[string match SDF* $cell]} {
            lappend flops $inst
        }
    }
    dict for {name cell} $expected {
        if {![dict exists $found $name]} {
            lappend faults "$name ($cell) is missing"
        }
    }
    foreach group $plan {
        set prefix $::spare_prefix[lindex $group 0]
        set next ""
        foreach member $members {
            set inst [$block findInst ${prefix}_[lindex $member 0]]
            if {$inst eq "NULL"} {
                set next ""
                break
            }
            lassign [$inst getLocation] x y
            if {$next ne "" && [list $x $y] ne $next} {
                lappend faults "[$inst getName] has left its place in the group"
            }
            set next [list [expr {$x + [[$inst getMaster] getWidth]}] $y]
        }
        foreach suffix {low high} {
            set net [$block findNet $::spare_prefix[lindex $group 0]_$suffix]
            if {$net eq "NULL"} {
                lappend faults "tie net $::spare_prefix[lindex $group 0]_$suffix is missing"
                continue
            }
            if {![$net isDoNotTouch]} {
                lappend faults "tie net [$net getName] is no longer kept from repair"
            }
            foreach iterm [$net getITerms] {
                if {![is_spare [$iterm getInst]]} {
                    lappend faults "tie net [$net getName] reaches [[$iterm getInst] getName]"
                }
            }
        }
    }

    # share of the level's cells
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set clocks {}
    set leaves 0
    foreach flop $flops {
        set net [[$flop findITerm CLK] getNet]
        dict incr clocks [clock_source $net]
        set driver [driver_of $net]
        incr leaves [expr {$driver ne "NULL" && [is_repeater [$driver getInst]]}]
    }
    puts [format "spares: %d cells in %d groups, %.2f%% of %d cells, %.1f um2 (%.2f%% of the cell area)" \
        [dict size $found] [llength $plan] [expr {100.0 * [dict size $found] / max(1, $cells)}] $cells \
        $area [expr {100.0 * $area / max(1.0, $cell_area)}]]
    puts "spares: [llength $flops] flops, [join [lmap {clock count} $clocks { list $count on $clock }] {, }],\
        $leaves on clock tree leaves"
    spare_reach $plan

    foreach line [lrange $faults 0 19] {
        puts "spares: FAIL $line"
    }
    if {[llength $faults]} {
        error "spares: [llength $faults] spare cells or ties are not as built"
    }
    puts "spares: every spare cell fixed, of its planned master and wired as built"
}

# Manhattan distance from each placed register to the centre of the nearest
# group, and from each named group to the centre of its unit.
proc spare_reach {plan} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} continue
        regexp "^$::spare_prefix\(\[^_\]+\)_" [$inst getName] -> name
        set box [$inst getBBox]
        if {[dict exists $boxes $name]} {
            lassign [dict get $boxes $name] x0 y0 x1 y1
            dict set boxes $name [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set centres [dict map {name box} $boxes {
        lassign $box x0 y0 x1 y1
        list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    }]
    if {[dict size $centres] == 0} {
        return
    }

    set worst -1
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || [is_spare $inst] || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
        set position [flop_center $inst]
        set nearest inf
        dict for {name centre} $centres {
            set nearest [expr {min($nearest, [manhattan $position $centre])}]
        }
        set total [expr {$total + $nearest}]
        incr count
        if {$nearest > $worst} {
            set worst $nearest
            set farthest [$inst getName]
        }
    }
    if {$count == 0} {
        return
    }
    puts [format "spares: worst register to spare group %.1f um (%s), mean %.1f um over %d registers" \
        [expr {$worst / double($dbu)}] $farthest [expr {$total / $count / $dbu}] $count]

    foreach {name clock unit x y} $::spare_groups {
        set xs 0.0
        set ys 0.0
        set members 0
        foreach inst [$block getInsts] {
            if {[string first $unit [string map {\\ {}} [$inst getName]]] != 0} continue
            lassign [flop_center $inst] ux uy
            set xs [expr {$xs + $ux}]
            set ys [expr {$ys + $uy}]
            incr members
        }
        if {$members == 0} {
            puts "spares: group $name has no $unit cells beside it"
            continue
        }
        set gap [manhattan [dict get $centres $name] [list [expr {$xs / $members}] [expr {$ys / $members}]]]
        puts [format "spares: group %s %.1f um from the centre of its %d %s cells" \
            $name [expr {$gap / double($dbu)}] $members $unit]
    }
}
