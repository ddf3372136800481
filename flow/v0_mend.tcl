# ---------------------------------------------------------------------------
# v0_mend.tcl  routing M1 taken off the cells' V0s
# ---------------------------------------------------------------------------

# The router can reach a pin from two M2 tracks and join the two V1s by M1
# straight across the pin's stub, over the stub's own V0. That V0 then lies
# inside M1 on every side, which the kit's deck flags (V0.M1.AUX.3) and the
# router's rules cannot see, since no V0 is in the LEF. The V0s come from
# the cells' GDS instead, as a table from scripts/cell_v0.py.
#
# Each V1 of such a join moves along its M2 track to the nearest M1 track
# where its M1 lies inside the same pin, the M1 of the join goes, and the
# pin joins the V1s as that M1 did. A join that leaves no such spot, or a
# move that the router's own check finds worse, stops the stage.

# ---------------------------------------------------------------- boxes
# Boxes are {x1 y1 x2 y2} in database units.
proc boxes_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc boxes_touch {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc grow_box {box dx {dy {}}} {
    if {$dy eq ""} {
        set dy $dx
    }
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $dx}] [expr {$y1 - $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]
}

# Whether the union of boxes holds box whole, band by band.
proc boxes_cover {boxes box} {
    lassign $box x1 y1 x2 y2
    set cuts [list $y1 $y2]
    foreach other $boxes {
        foreach y [list [lindex $other 1] [lindex $other 3]] {
            if {$y > $y1 && $y < $y2} {
                lappend cuts $y
            }
        }
    }
    set cuts [lsort -real -unique $cuts]
    foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
        set spans {}
        foreach other $boxes {
            lassign $other ox1 oy1 ox2 oy2
            if {$oy1 <= $low && $oy2 >= $high && $ox2 > $x1 && $ox1 < $x2} {
                lappend spans [list $ox1 $ox2]
            }
        }
        set reach $x1
        foreach span [lsort -real -index 0 $spans] {
            if {[lindex $span 0] > $reach} {
                break
            }
            set reach [expr {max($reach, [lindex $span 1])}]
        }
        if {$reach < $x2} {
            return 0
        }
    }
    return 1
}

# A box of a cell's own frame where the cell is placed.
proc cell_box {inst box} {
    set frame [$inst getBBox]
    set left [$frame xMin]
    set bottom [$frame yMin]
    set right [$frame xMax]
    set top [$frame yMax]
    lassign $box x1 y1 x2 y2
    switch [$inst getOrient] {
        R0   { list [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}] }
        MX   { list [expr {$left + $x1}] [expr {$top - $y2}] [expr {$left + $x2}] [expr {$top - $y1}] }
        MY   { list [expr {$right - $x2}] [expr {$bottom + $y1}] [expr {$right - $x1}] [expr {$bottom + $y2}] }
        R180 { list [expr {$right - $x2}] [expr {$top - $y2}] [expr {$right - $x1}] [expr {$top - $y1}] }
        default {
            error "v0 mend: [$inst getName] stands in [$inst getOrient], which the mend does not place"
        }
    }
}

# The boxes of a via at x y, as a list of layer and box.
proc via_boxes {via x y} {
    set name [$via getName]
    if {![info exists ::via_box_cache($name)]} {
        set boxes {}
        foreach box [$via getBoxes] {
            lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set ::via_box_cache($name) $boxes
    }
    set placed {}
    foreach {layer box} $::via_box_cache($name) {
        lassign $box x1 y1 x2 y2
        lappend placed $layer [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    return $placed
}

# ---------------------------------------------------------------- routed metal
# Routed boxes on the given layers as {net layer box}, within window where
# one is given. Special wires count too, for the grid's rails and their V1s.
proc wire_boxes {layers {window {}}} {
    set block [ord::get_db_block]
    set shape [odb::dbShape]
    set walk  [odb::dbWireShapeItr]
    set found {}
    foreach net [$block getNets] {
        set boxes {}
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia]} {
                        set via [$sbox getTechVia]
                        if {$via eq "NULL"} {
                            set via [$sbox getBlockVia]
                        }
                        lappend boxes {*}[via_boxes $via {*}[$sbox getViaXY]]
                    } else {
                        lappend boxes [[$sbox getTechLayer] getName] \
                            [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    }
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $walk begin $wire
            while {[$walk next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set frame [$via getBBox]
                    lappend boxes {*}[via_boxes $via [expr {[$shape xMin] - [$frame xMin]}] \
                                          [expr {[$shape yMin] - [$frame yMin]}]]
                } else {
                    lappend boxes [[$shape getTechLayer] getName] \
                        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach {layer box} $boxes {
            if {$layer in $layers && ($window eq "" || [boxes_touch $box $window])} {
                lappend found [list $net $layer $box]
            }
        }
    }
    return $found
}

# ---------------------------------------------------------------- finding
# Every cell V0 whose four sides routed M1 and the cell's own M1 pass, as
# {nets inst box}, the nets being those whose M1 reaches the V0.
proc buried_v0s {cells} {
    set block [ord::get_db_block]
    set size 1000
    set routed [wire_boxes M1]
    set index [dict create]
    set number 0
    foreach item $routed {
        lassign [lindex $item 2] x1 y1 x2 y2
        for {set column [expr {int(floor($x1 / $size))}]} {$column <= int(floor($x2 / $size))} {incr column} {
            for {set row [expr {int(floor($y1 / $size))}]} {$row <= int(floor($y2 / $size))} {incr row} {
                dict lappend index $column,$row $number
            }
        }
        incr number
    }

    set places {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $cells $master]} {
            continue
        }
        set frame [$inst getBBox]
        set outline [list [$frame xMin] [$frame yMin] [$frame xMax] [$frame yMax]]
        set near {}
        for {set column [expr {int(floor([$frame xMin] / $size))}]} {$column <= int(floor([$frame xMax] / $size))} {incr column} {
            for {set row [expr {int(floor([$frame yMin] / $size))}]} {$row <= int(floor([$frame yMax] / $size))} {incr row} {
                if {[dict exists $index $column,$row]} {
                    lappend near {*}[dict get $index $column,$row]
                }
            }
        }
        if {![llength $near]} {
            continue
        }
        set metal {}
        foreach number [lsort -unique -integer $near] {
            if {[boxes_touch [lindex $routed $number 2] $outline]} {
                lappend metal [lindex $routed $number]
            }
        }
        if {![llength $metal]} {
            continue
        }
        set own {}
        foreach box [dict get $cells $master M1] {
            lappend own [cell_box $inst $box]
        }
        foreach box [dict get $cells $master V0] {
            set v0 [cell_box $inst $box]
            set halo [grow_box $v0 1]
            set over {}
            set nets {}
            foreach item $metal {
                if {[boxes_overlap [lindex $item 2] $halo]} {
                    lappend over [lindex $item 2]
                    lappend nets [[lindex $item 0] getName]
                }
            }
            if {![llength $over]} {
                continue
            }
            lassign $v0 x1 y1 x2 y2
            set sides [list [list $x1 $y2 $x2 [expr {$y2 + 1}]] [list $x1 [expr {$y1 - 1}] $x2 $y1] \
                            [list [expr {$x1 - 1}] $y1 $x1 $y2] [list $x2 $y1 [expr {$x2 + 1}] $y2]]
            set buried 1
            foreach side $sides {
                if {![boxes_cover [concat $own $over] $side]} {
                    set buried 0
                    break
                }
            }
            if {$buried} {
                lappend places [list [lsort -unique $nets] $inst $v0]
            }
        }
    }
    return $places
}

proc um {x y} {
    format "(%.3f, %.3f)" [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

proc box_centre {box} {
    lassign $box x1 y1 x2 y2
    um [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]
}

# The router's own check within a box, as a count of violations.
proc rule_violations {box report} {
    drt::check_drc -box $box -output_file $report
    set count 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}

# ---------------------------------------------------------------- mending
# Moves the V1s of one net's join at one pin, or stops the stage.
proc mend_join {net inst v0s report} {
    set tech  [[ord::get_db] getTech]
    set name  [$net getName]
    set cell  "[$inst getName] ([[$inst getMaster] getName])"
    set where "net $name, cell $cell, V0 at [box_centre [lindex $v0s 0]] um"
    set m1    [$tech findLayer M1]
    set m2    [$tech findLayer M2]
    set half  [expr {[$m1 getWidth] / 2}]
    set half2 [expr {[$m2 getWidth] / 2}]

    # pin that holds the V0s
    set pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
            continue
        }
        set boxes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] eq "M1"} {
                    lappend boxes [cell_box $inst [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]]
                }
            }
        }
        set holds 1
        foreach v0 $v0s {
            set holds [expr {$holds && [boxes_cover $boxes $v0]}]
        }
        if {$holds} {
            set pin [[$iterm getMTerm] getName]
            set pin_boxes $boxes
        }
    }
    if {$pin eq ""} {
        error "v0 mend: no legal move for $where: no pin of the cell on the net holds the V0"
    }
    set where "net $name, cell $cell, pin $pin, V0 at [box_centre [lindex $v0s 0]] um"

    # M1 of the net: segments, patches and the M1 of its V1s
    if {[catch {wire_elements $net} elements]} {
        error "v0 mend: no legal move for $where: $elements"
    }
    set pieces {}
    foreach element $elements {
        set box ""
        if {[llength $element] == 5 && [lindex $element 0] eq "M1"} {
            lassign $element - x1 y1 x2 y2
            set box [list [expr {$x1 - $half}] [expr {$y1 - $half}] [expr {$x2 + $half}] [expr {$y2 + $half}]]
        } elseif {[llength $element] == 8 && [lindex $element 0] eq "M1"} {
            lassign $element - x y - dx1 dy1 dx2 dy2
            set box [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        } elseif {[llength $element] == 3} {
            set via [$tech findVia [lindex $element 0]]
            if {[[$via getBottomLayer] getName] eq "M1"} {
                foreach {layer via_box} [via_boxes $via {*}[lrange $element 1 2]] {
                    if {$layer eq "M1"} {
                        set box $via_box
                    }
                }
            }
        }
        if {$box ne ""} {
            lappend pieces [list $element $box]
        }
    }

    # the join: M1 pieces over the V0s, and the pieces that they meet
    set join {}
    set reach [lmap v0 $v0s {grow_box $v0 1}]
    set grew 1
    while {$grew} {
        set grew 0
        foreach piece $pieces {
            if {$piece in $join} {
                continue
            }
            foreach box $reach {
                if {[boxes_touch [lindex $piece 1] $box]} {
                    lappend join $piece
                    lappend reach [lindex $piece 1]
                    set grew 1
                    break
                }
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] eq [$inst getName]} {
            continue
        }
        set other [$iterm getInst]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M1"} {
                    continue
                }
                set box [cell_box $other [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]]
                foreach piece $join {
                    if {[boxes_touch [lindex $piece 1] $box]} {
                        error "v0 mend: no legal move for $where: its M1 also reaches [$other getName]/[[$iterm getMTerm] getName]"
                    }
                }
            }
        }
    }

    # V1s whose M1 leaves the pin move, and the rest of the join goes
    set moving {}
    set taken {}
    foreach piece $join {
        lassign $piece element box
        if {[llength $element] == 3} {
            if {![boxes_cover $pin_boxes $box]} {
                lappend moving $element
            }
        } else {
            lappend taken $element
        }
    }
    if {![llength $moving] && ![llength $taken]} {
        error "v0 mend: no legal move for $where: the net has no M1 at the pin"
    }

    # metal of other nets around the pin
    set outline [$inst getBBox]
    set window [grow_box [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] 200]
    set others {}
    foreach item [wire_boxes {M2 V1} $window] {
        if {[[lindex $item 0] getName] ne $name} {
            lappend others [lrange $item 1 2]
        }
    }
    set cuts {}
    foreach element $elements {
        if {[llength $element] == 3 && $element ni $moving} {
            foreach {layer box} [via_boxes [$tech findVia [lindex $element 0]] {*}[lrange $element 1 2]] {
                if {$layer eq "V1"} {
                    lappend cuts $box
                }
            }
        }
    }
    set v1_space [[$tech findLayer V1] getSpacing]
    set m2_space [$m2 getSpacing]
    set m2_length [expr {int(ceil(double([$m2 getArea]) / [$m2 getWidth]))}]
    set tracks {}
    foreach grid [[ord::get_db_block] getTrackGrids] {
        if {[[$grid getTechLayer] getName] eq "M1"} {
            set tracks [$grid getGridX]
        }
    }
    set left  [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 0}]]
    set right [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 2}]]

    set work $elements
    foreach element $taken {
        set at [lsearch -exact $work $element]
        set work [lreplace $work $at $at]
    }
    set moves {}
    foreach element $moving {
        lassign $element via_name x y
        set via [$tech findVia $via_name]

        # what meets the V1 on M2 must be plain M2 along its track
        set ends {}
        foreach other $work {
            if {$other eq $element} {
                continue
            }
            if {[llength $other] == 5 && [lindex $other 0] eq "M2"} {
                lassign $other - x1 y1 x2 y2
                if {($x1 == $x && $y1 == $y) || ($x2 == $x && $y2 == $y)} {
                    if {$y1 != $y2} {
                        error "v0 mend: no legal move for $where: the M2 at $via_name [um $x $y] leaves its track"
                    }
                    lappend ends $other
                } elseif {$y1 == $y && $y2 == $y && $x1 < $x && $x < $x2} {
                    error "v0 mend: no legal move for $where: M2 runs through $via_name [um $x $y]"
                }
            } elseif {[llength $other] != 5 && [lrange $other 1 2] eq [list $x $y] && [lindex $other 0] ne "M1"} {
                error "v0 mend: no legal move for $where: [lindex $other 0] also stands at $via_name [um $x $y]"
            }
        }

        # nearest M1 track where the V1 keeps inside the pin and clear of others
        set spots {}
        foreach track $tracks {
            if {$track != $x && $track >= $left && $track <= $right} {
                lappend spots [list [expr {abs($track - $x)}] $track]
            }
        }
        set placed ""
        foreach spot [lsort -integer -index 0 [lsort -integer -index 1 $spots]] {
            set to [lindex $spot 1]
            set boxes [via_boxes $via $to $y]
            set fits 1
            foreach {layer box} $boxes {
                if {$layer eq "M1" && ![boxes_cover $pin_boxes $box]} {
                    set fits 0
                }
                if {$layer eq "V1"} {
                    foreach cut $cuts {
                        if {[boxes_overlap [grow_box $box $v1_space] $cut]} {
                            set fits 0
                        }
                    }
                    foreach item $others {
                        if {[lindex $item 0] eq "V1" && [boxes_overlap [grow_box $box $v1_space] [lindex $item 1]]} {
                            set fits 0
                        }
                    }
                }
            }
            if {!$fits} {
                continue
            }

            # M2 of the net on the track after the move, clear of other nets
            set after {}
            foreach other $ends {
                lassign $other - x1 y1 x2 y2
                if {$x1 == $x} {
                    set x1 $to
                } else {
                    set x2 $to
                }
                if {$x1 != $x2} {
                    lappend after [wire_segment M2 $x1 $y1 $x2 $y2]
                }
            }
            set spans {}
            foreach other [concat [lsearch -all -inline -not -exact $work $element] [list [list $via_name $to $y]]] {
                if {$other in $ends} {
                    continue
                }
                if {[llength $other] == 5 && [lindex $other 0] eq "M2" && [lindex $other 2] == $y && [lindex $other 4] == $y} {
                    lappend spans [list [expr {[lindex $other 1] - $half2}] [expr {[lindex $other 3] + $half2}]]
                } elseif {[llength $other] == 3} {
                    foreach {layer box} [via_boxes [$tech findVia [lindex $other 0]] {*}[lrange $other 1 2]] {
                        if {$layer eq "M2" && [lindex $box 1] < $y && [lindex $box 3] > $y} {
                            lappend spans [list [lindex $box 0] [lindex $box 2]]
                        }
                    }
                }
            }
            foreach other $after {
                lappend spans [list [expr {[lindex $other 1] - $half2}] [expr {[lindex $other 3] + $half2}]]
            }
            set low $to
            set high $to
            set grew 1
            while {$grew} {
                set grew 0
                foreach span $spans {
                    lassign $span a b
                    if {$a <= $high && $b >= $low && ($a < $low || $b > $high)} {
                        set low [expr {min($low, $a)}]
                        set high [expr {max($high, $b)}]
                        set grew 1
                    }
                }
            }
            if {$high - $low < $m2_length} {
                continue
            }
            set run [list $low [expr {$y - $half2}] $high [expr {$y + $half2}]]
            foreach item $others {
                if {[lindex $item 0] eq "M2" && [boxes_overlap [grow_box $run $m2_space 0] [lindex $item 1]]} {
                    set fits 0
                }
            }
            if {$fits} {
                set placed $to
                break
            }
        }
        if {$placed eq ""} {
            error "v0 mend: no legal move for $where: no spot on the pin for $via_name [um $x $y]"
        }

        set at [lsearch -exact $work $element]
        set work [lreplace $work $at $at [list $via_name $placed $y]]
        foreach other $ends {
            set at [lsearch -exact $work $other]
            set work [lreplace $work $at $at]
        }
        lappend work {*}$after
        foreach {layer box} [via_boxes $via $placed $y] {
            if {$layer eq "V1"} {
                lappend cuts $box
            }
        }
        lappend moves "$via_name from [um $x $y] to [um $placed $y] um"
    }

    # the edit, held to the router's check around the pin
    set remove {}
    foreach element $elements {
        if {$element ni $work} {
            lappend remove $element
        }
    }
    set add {}
    foreach element $work {
        if {$element ni $elements} {
            lappend add $element
        }
    }
    set before [rule_violations $window $report]
    edit_wire $name $remove $add
    set after [rule_violations $window $report]
    if {$after > $before} {
        edit_wire $name $add $remove
        error "v0 mend: no legal move for $where: the router's check finds $after violations around it, $before before"
    }
    puts "v0 mend: $where: [llength $taken] M1 pieces taken out"
    foreach move $moves {
        puts "v0 mend: $where: $move"
    }
}

# ---------------------------------------------------------------- the step
proc mend_buried_v0 {table report} {
    set file [open $table]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 6} {
            lassign $line master layer x1 y1 x2 y2
            lappend found($master,$layer) [list $x1 $y1 $x2 $y2]
        }
    }
    close $file
    set cells [dict create]
    foreach key [array names found *,V0] {
        set master [string range $key 0 end-3]
        set own {}
        if {[info exists found($master,M1)]} {
            set own $found($master,M1)
        }
        dict set cells $master [dict create V0 $found($key) M1 $own]
    }

    set block [ord::get_db_block]
    set places [buried_v0s $cells]
    set joins [dict create]
    foreach place $places {
        lassign $place nets inst v0
        if {[llength $nets] != 1} {
            error "v0 mend: no legal move for the V0 at [box_centre $v0] um in [$inst getName]: M1 of nets $nets meets it"
        }
        dict lappend joins [list [lindex $nets 0] [$inst getName]] $v0
    }
    puts "v0 mend: [llength $places] V0s under routed M1 at [dict size $joins] pins"

    dict for {key v0s} $joins {
        lassign $key net inst
        mend_join [$block findNet $net] [$block findInst $inst] $v0s $report
    }

    set left [buried_v0s $cells]
    foreach place $left {
        lassign $place nets inst v0
        puts "v0 mend: V0 at [box_centre $v0] um in [$inst getName] still under M1 of $nets"
    }
    if {[llength $left]} {
        error "v0 mend: [llength $left] V0s still under routed M1"
    }
    puts "v0 mend: [llength $places] V0s cleared, none left"
}
