# ---------------------------------------------------------------------------
# scan.tcl  scan flop swap and chain stitching by location
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- tracing
proc scan_block {} {
    return [ord::get_db_block]
}

proc port_net {name} {
    set block [scan_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port that reaches a flop, through buffers, inverters and clock gates.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The net behind a chain of buffers and inverters.
proc buffered_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return $net
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return $net
        }
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL"} {
            return $net
        }
        set net $input
    }
    return $net
}

proc is_async_flop {inst} {
    return [string match DFFASR* [[$inst getMaster] getName]]
}

# A flop is taken as the first stage of a synchronizer when its data comes,
# through buffers and inverters alone, from a flop of another clock, from a
# flop with an asynchronous set or clear, or from an input port that is no
# clock. The netlist does not tell which inputs are asynchronous, so every
# input register counts, which only keeps a few more flops off chain ends.
proc is_sync_first_stage {inst clock clocks} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set net [buffered_source $net]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clocks} {
            return 1
        }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_flop [$driver getInst]]} {
        return 0
    }
    if {[is_async_flop [$driver getInst]]} {
        return 1
    }
    set other [clock_source [[[$driver getInst] findITerm CLK] getNet]]
    return [expr {$other ne $clock}]
}

# A chain neither starts nor ends on a first stage: the flop nearest each
# end that is none takes that place.
proc clear_chain_ends {members clock clocks} {
    if {[llength $members] < 2} {
        return $members
    }
    for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
        if {![is_sync_first_stage [lindex $members $i] $clock $clocks]} break
    }
    if {$i < 0} {
        error "scan: every flop of a chain on $clock is a synchronizer's first stage"
    }
    set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]
    for {set i 0} {$i < [llength $members] - 1} {incr i} {
        if {![is_sync_first_stage [lindex $members $i] $clock $clocks]} break
    }
    return [concat [list [lindex $members $i]] [lreplace $members $i $i]]
}

# ---------------------------------------------------------------- swap
# Every DFFHQN becomes the SDFH of its size, with the same name, place,
# nets and region, and its scan enable on the enable port. The scan input
# stays open until the chains are stitched.
proc scan_swap {enable_port} {
    set block [scan_block]
    set db [ord::get_db]
    set enable [port_net $enable_port]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_R$} [[$inst getMaster] getName] -> size]} continue
        set master [$db findMaster SDFHx${size}_ASAP7_75t_R]
        set links {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend links [[$iterm getMTerm] getName] $net
            }
        }
        set name [$inst getName]
        set region [$inst getRegion]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        foreach {pin net} $links {
            [$scan findITerm $pin] connect $net
        }
        if {$region ne "NULL"} {
            $region addInst $scan
        }
        [$scan findITerm SE] connect $enable
        incr count
    }
    global_connect
    puts "scan: $count flops swapped"
    return $count
}

# ---------------------------------------------------------------- stitch
proc flop_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one chain in snake order: bands of rows from north to south,
# west to east and back in turn.
proc snake_order {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [flop_center $inst] x y
        set row [expr {-int($y / $band)}]
        lappend keyed [list $row $x $inst]
    }
    set ordered {}
    set rows [lsort -unique -integer [lmap item $keyed { lindex $item 0 }]]
    set east 1
    foreach row $rows {
        set members [lsearch -all -inline -integer -index 0 $keyed $row]
        set members [lsort -integer -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $members]
        foreach item $members {
            lappend ordered [lindex $item 2]
        }
        set east [expr {!$east}]
    }
    return $ordered
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [scan_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# A scan output that the RTL tied low loses its tie cell.
proc drive_port {port net} {
    set block [scan_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0} {
            set loads 0
            foreach iterm [$old getITerms] {
                incr loads [$iterm isInputSignal]
            }
            if {$loads == 0} {
                foreach iterm [$old getITerms] {
                    set cell [$iterm getInst]
                    if {[string match TIE* [[$cell getMaster] getName]]} {
                        odb::dbInst_destroy $cell
                    }
                }
                odb::dbNet_destroy $old
            }
        }
    }
    $bterm connect $net
}

proc scan_stitch {chains limit first_port report} {
    set block [scan_block]
    set dbu [$block getDbUnitsPerMicron]
    set by_clock {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set clock [clock_source [[$inst findITerm CLK] getNet]]
        dict lappend by_clock $clock $inst
    }
    foreach clock [dict keys $by_clock] {
        if {![dict exists $chains $clock]} {
            error "scan: [llength [dict get $by_clock $clock]] flops on clock '$clock', which has no chains"
        }
    }

    set file [open $report w]
    set port $first_port
    dict for {clock count} $chains {
        set flops [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
        set total [llength $flops]
        if {$total > $count * $limit} {
            error "scan: $total flops on $clock do not fit $count chains of $limit"
        }
        set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [flop_center $inst] 0] $inst }]]
        for {set chain 0} {$chain < $count} {incr chain} {
            set first [expr {$total * $chain / $count}]
            set last  [expr {$total * ($chain + 1) / $count - 1}]
            set members [lmap item [lrange $by_x $first $last] { lindex $item 1 }]
            set members [snake_order $members [expr {round(5.4 * $dbu)}]]
            set members [clear_chain_ends $members $clock [dict keys $chains]]

            set previous [port_net "scan_in\[$port\]"]
            foreach inst $members {
                [$inst findITerm SI] connect $previous
                set previous [output_net $inst QN]
            }
            drive_port "scan_out\[$port\]" $previous
            puts $file [format "chain %3d  clock %-5s flops %4d" $port $clock [llength $members]]
            foreach inst $members {
                puts $file "    [$inst getName]"
            }
            incr port
        }
    }
    close $file
    puts "scan: [expr {$port - $first_port}] chains stitched"
}
