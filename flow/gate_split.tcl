# ---------------------------------------------------------------------------
# gate_split.tcl  clock gates split by their registers' places
# ---------------------------------------------------------------------------

# A clock gate above many registers sits ahead of the tree that it drives,
# so its clock pin comes well before the registers' own, and its enable's
# setup counts from there. split_clock_gates gives each group of nearby
# registers a copy of the gate, with the same clock, enable and test enable,
# placed at the group's centre. The registers, the enable and the cycles
# stay as they were.

proc gate_sink_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most SIZE pins, cut in halves across the longer side of their
# box, so that each group's pins lie close together.
proc gate_groups {pins count} {
    if {$count <= 1} {
        return [list $pins]
    }
    set xs [lmap pin $pins { lindex [gate_sink_centre $pin] 0 }]
    set ys [lmap pin $pins { lindex [gate_sink_centre $pin] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lsort -integer -index 0 [lmap pin $pins { list [lindex [gate_sink_centre $pin] $axis] $pin }]]
    set sorted [lmap item $keyed { lindex $item 1 }]
    set left_count [expr {$count / 2}]
    set cut [expr {round([llength $pins] * double($left_count) / $count)}]
    return [concat [gate_groups [lrange $sorted 0 $cut-1] $left_count] \
                   [gate_groups [lrange $sorted $cut end] [expr {$count - $left_count}]]]
}

proc split_clock_gates {gates size {cell ""}} {
    set block [ord::get_db_block]
    set made {}
    foreach name $gates {
        set gate [$block findInst $name]
        if {$gate eq "NULL"} {
            error "gate_split: no clock gate $name"
        }
        # The copies may take another cell of the same function.
        if {$cell ne ""} {
            set master [[ord::get_db] findMaster $cell]
            if {$master eq "NULL" || ![string match ICG* $cell]} {
                error "gate_split: no clock gate cell $cell"
            }
            if {![$gate swapMaster $master]} {
                error "gate_split: $name cannot take $cell"
            }
        }
        set master [$gate getMaster]
        set output [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $gate} {
                if {![is_flop [$iterm getInst]]} {
                    error "gate_split: $name drives [[$iterm getInst] getName], which is no register"
                }
                lappend sinks $iterm
            }
        }
        set count [expr {([llength $sinks] + $size - 1) / $size}]
        set groups [gate_groups $sinks $count]
        set index 0
        foreach group $groups {
            if {$index == 0} {
                set copy $gate
                set net  $output
            } else {
                set copy [odb::dbInst_create $block $master ${name}_split$index]
                foreach pin {CLK ENA SE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block [$output getName]_split$index]
                $net setSigType [$output getSigType]
                [$copy findITerm GCLK] connect $net
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            # The copy goes to its group's centre, the first gate too.
            set xs [lmap pin $group { lindex [gate_sink_centre $pin] 0 }]
            set ys [lmap pin $group { lindex [gate_sink_centre $pin] 1 }]
            set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 - [$master getWidth] / 2.0)}]
            set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 - [$master getHeight] / 2.0)}]
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            lappend made $copy
            puts [format "gate_split: %s drives %d registers from %.2f %.2f um" [$copy getName] [llength $group] \
                [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
            incr index
        }
    }
    global_connect
    return [lmap inst $made { $inst getName }]
}

# ---------------------------------------------------------------- the gates' clock nets after the tree
# Each gate then takes its clock from the net of the tree near it that
# prices its registers best: a register clocked later gains setup at SS,
# one clocked earlier at FF needs less hold delay, which costs PRICE ps at SS
# for each ps at FF. No corner may place the registers further than WINDOW
# ps from the mean arrival of the clock's registers.
proc gate_register_arrival {gate corner} {
    set total 0.0
    set count 0
    foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
                set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                set total [expr {$total + [arrival_at $pin $corner]}]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "gate_split: [$gate getName] clocks no register"
    }
    return [expr {$total / $count}]
}

proc place_gate_clocks {gates clock corners reach window price} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set means {}
    foreach corner $corners {
        dict set means $corner [mean_clock_arrival $clock $corner]
    }
    foreach name $gates {
        set gate  [$block findInst $name]
        set clk   [$gate findITerm CLK]
        set start [$clk getNet]
        lassign [gate_sink_centre $clk] x y
        # The nets of the tree from the gate's tap, near the gate
        set root $start
        for {set depth 0} {$depth < 64} {incr depth} {
            set driver [driver_of $root]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set root [[[$driver getInst] findITerm A] getNet]
        }
        set best ""
        set best_score -inf
        set best_gaps {}
        foreach net [tree_nets $root] {
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            lassign [gate_sink_centre $driver] dx dy
            if {$net ne $start && abs($dx - $x) + abs($dy - $y) > $reach * $dbu} continue
            $clk disconnect
            $clk connect $net
            estimate_parasitics -placement
            set gaps {}
            foreach corner $corners {
                dict set gaps $corner [expr {[gate_register_arrival $gate $corner] - [dict get $means $corner]}]
            }
            set fits 1
            dict for {corner gap} $gaps {
                if {abs($gap) > $window} { set fits 0 }
            }
            set score [expr {[dict get $gaps [lindex $corners 0]] - $price * [dict get $gaps [lindex $corners end]]}]
            if {$fits && $score > $best_score} {
                set best $net
                set best_score $score
                set best_gaps $gaps
            }
        }
        if {$best eq ""} {
            set best $start
            puts "gate_split: $name has no net within $window ps of the mean at every corner and keeps [$start getName]"
        }
        $clk disconnect
        $clk connect $best
        estimate_parasitics -placement
        set text [join [lmap {corner gap} $best_gaps { format "%s %+.1f" $corner $gap }] ", "]
        puts "gate_split: $name clocked from [$best getName], registers $text ps from the mean"
    }
}

# ---------------------------------------------------------------- faster cells on port paths
# The registers whose names match PATTERNS, and the first buffer behind each
# input port matching PORTS, take the same cell in FLAVOUR (R, L or SL).
proc swap_flavour {patterns ports flavour} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    set cells {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend cells $inst
                break
            }
        }
    }
    foreach pattern $ports {
        set found 0
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
            foreach iterm [[$bterm getNet] getITerms] {
                if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    lappend cells [$iterm getInst]
                    incr found
                }
            }
        }
        if {$found == 0} {
            error "swap_flavour: no port buffer behind $pattern"
        }
    }
    foreach inst $cells {
        set old [[$inst getMaster] getName]
        set new [regsub {_ASAP7_75t_(R|L|SL)$} $old _ASAP7_75t_$flavour]
        set master [$db findMaster $new]
        if {$master eq "NULL" || ![$inst swapMaster $master]} {
            error "swap_flavour: [$inst getName] cannot take $new"
        }
        incr swapped [expr {$new ne $old}]
    }
    puts "swap_flavour: $swapped of [llength $cells] cells now in $flavour"
}

# ---------------------------------------------------------------- registers on port paths
# The worst slew on a clock net's sinks, at the slowest corner loaded.
proc net_clock_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
    }
    return $worst
}

# Each register whose name matches PATTERNS takes its clock from the net of
# the tree near it (within REACH um) that brings its own clock pin nearest
# AIM ps from the mean arrival of the clock's registers, the larger of the
# misses at the CORNERS counting, so that sign-off's window around the mean
# holds it. A net whose sinks would then see more than SLEW ps is passed by,
# since a far register's wire slows the whole leaf. A register that no net
# brings within LIMIT ps of its aim takes its clock through a chain of up to
# COUNT buffers of MASTER of its own, beside it, from the net that brings it
# nearest, since a buffer's delay scales between the corners as the early
# leaves' misses do.
proc register_miss {inst corners means aim} {
    set gaps {}
    set worst 0.0
    foreach corner $corners {
        set gap [expr {[arrival_at [$inst getName]/CLK $corner] - [dict get $means $corner]}]
        dict set gaps $corner $gap
        set worst [expr {max($worst, abs($gap - $aim))}]
    }
    return [list $worst $gaps]
}

# Clock pin PIN from NET through the first LENGTH buffers of CHAIN.
proc connect_chain {pin net chain outputs length} {
    foreach buffer $chain {
        [$buffer findITerm A] disconnect
    }
    set feed $net
    for {set k 0} {$k < $length} {incr k} {
        [[lindex $chain $k] findITerm A] connect $feed
        set feed [lindex $outputs $k]
    }
    $pin disconnect
    $pin connect $feed
    estimate_parasitics -placement
    return $feed
}

set ::register_buffer_count 0

proc place_register_clocks {patterns clock corners reach {aim 0.0} {slew inf} {buffers {}}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set limit inf
    set length_limit 0
    if {[llength $buffers] == 3} {
        lassign $buffers limit master length_limit
    }
    set means {}
    foreach corner $corners {
        dict set means $corner [mean_clock_arrival $clock $corner]
    }
    set left {}
    set count 0
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        set name [string map {\\ {}} [$inst getName]]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
                break
            }
        }
        if {!$matched} continue
        incr count
        set pin   [$inst findITerm CLK]
        set start [$pin getNet]
        lassign [gate_sink_centre $pin] x y
        set root $start
        for {set depth 0} {$depth < 64} {incr depth} {
            set driver [driver_of $root]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set root [[[$driver getInst] findITerm A] getNet]
        }
        set candidates {}
        foreach net [tree_nets $root] {
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            lassign [gate_sink_centre $driver] dx dy
            if {$net ne $start && abs($dx - $x) + abs($dy - $y) > $reach * $dbu} continue
            lappend candidates $net
        }

        # straight from a net of the tree
        set best ""
        set best_gap inf
        set best_gaps {}
        set best_length 0
        foreach net $candidates {
            $pin disconnect
            $pin connect $net
            estimate_parasitics -placement
            if {$net ne $start && [net_clock_slew $net] > $slew} continue
            lassign [register_miss $inst $corners $means $aim] worst gaps
            if {$worst < $best_gap} {
                set best $net
                set best_gap $worst
                set best_gaps $gaps
            }
        }

        # through buffers of its own
        set chain {}
        set outputs {}
        if {$best_gap > $limit} {
            set buffer_master [[ord::get_db] findMaster $master]
            for {set k 0} {$k < $length_limit} {incr k} {
                set name clock_register_buffer_[incr ::register_buffer_count]
                set buffer [odb::dbInst_create $block $buffer_master $name]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set output [odb::dbNet_create $block ${name}_out]
                $output setSigType CLOCK
                [$buffer findITerm Y] connect $output
                lappend chain $buffer
                lappend outputs $output
            }
            foreach net $candidates {
                for {set length 1} {$length <= $length_limit} {incr length} {
                    set feed [connect_chain $pin $net $chain $outputs $length]
                    if {[net_clock_slew $net] > $slew || [net_clock_slew $feed] > $slew} continue
                    lassign [register_miss $inst $corners $means $aim] worst gaps
                    if {$worst < $best_gap} {
                        set best $net
                        set best_gap $worst
                        set best_gaps $gaps
                        set best_length $length
                    }
                }
            }
        }
        set feed [connect_chain $pin $best $chain $outputs $best_length]
        foreach buffer [lrange $chain $best_length end] output [lrange $outputs $best_length end] {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
        estimate_parasitics -placement
        if {$best ne $start && $start ni $left} {
            lappend left $start
        }
        set text [join [lmap {corner gap} $best_gaps { format "%s %+.1f" $corner $gap }] ", "]
        set pin_slew [format %.1f [net_clock_slew $feed]]
        puts "gate_split: [$inst getName] clocked from [$best getName] through $best_length buffers,\
            $text ps from the mean, slew $pin_slew ps"
    }
    if {$count == 0} {
        error "gate_split: no register matches $patterns"
    }
    return $left
}
