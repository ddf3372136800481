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
# west to east and back in turn, or east to west first.
proc snake_order {flops band {east 1}} {
    set keyed {}
    foreach inst $flops {
        lassign [flop_center $inst] x y
        set row [expr {-int($y / $band)}]
        lappend keyed [list $row $x $inst]
    }
    set ordered {}
    set rows [lsort -unique -integer [lmap item $keyed { lindex $item 0 }]]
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

# A scan output that the RTL tied low loses its tie cell, and the buffer
# that synthesis put between them.
proc drive_port {port net} {
    set block [scan_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
    }
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {$loads} break
        set next NULL
        set driver [driver_of $old]
        if {$driver ne "NULL"} {
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[string match BUF* $master]} {
                set next [[$cell findITerm A] getNet]
            } elseif {![string match TIE* $master]} {
                break
            }
            odb::dbInst_destroy $cell
        }
        odb::dbNet_destroy $old
        set old $next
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

# ---------------------------------------------------------------- re-stitch after the tree
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Scan inputs and scan outputs that a net reaches through buffers and inverters.
proc scan_targets {net} {
    set found {}
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set current [lindex $nets $i]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
                lappend found $iterm
            } elseif {[is_repeater $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && $output ni $nets} {
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

# Members of the chain from one scan input, with the net on its first scan
# input and the pin or port that takes its last flop's output.
proc scan_trace {port limit} {
    set net [port_net "scan_in\[$port\]"]
    set members {}
    set head NULL
    while {[llength $members] <= $limit} {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            error "scan: chain $port reaches [llength $targets] scan inputs after [llength $members] flops"
        }
        set target [lindex $targets 0]
        if {[$target getName] eq "scan_out\[$port\]"} {
            set driver [driver_of [$target getNet]]
            if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
                set tail [[$driver getInst] findITerm A]
            } else {
                set tail $target
            }
            return [list $members $head $tail]
        }
        if {[string match scan_out* [$target getName]]} {
            error "scan: chain $port ends on [$target getName]"
        }
        if {$head eq "NULL"} {
            set head [$target getNet]
        }
        set inst [$target getInst]
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
    }
    error "scan: chain $port holds over $limit flops"
}

proc clock_parent {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return NULL
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
        return [[$cell findITerm CLK] getNet]
    }
    if {[is_repeater $cell]} {
        return [[$cell findITerm A] getNet]
    }
    return NULL
}

proc manhattan {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc cross_branch_links {chains} {
    set count 0
    foreach members $chains {
        foreach previous [lrange $members 0 end-1] next [lrange $members 1 end] {
            incr count [expr {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]}]
        }
    }
    return $count
}

proc link_length {chains} {
    set total 0
    foreach members $chains {
        foreach previous [lrange $members 0 end-1] next [lrange $members 1 end] {
            incr total [manhattan [flop_center $previous] [flop_center $next]]
        }
    }
    return $total
}

# The flops of one branch in the snake of the four that starts nearest the
# end of the chain so far.
proc nearest_snake {flops band position} {
    set best {}
    set best_distance inf
    foreach east {1 0} {
        set ordered [snake_order $flops $band $east]
        foreach candidate [list $ordered [lreverse $ordered]] {
            set gap [manhattan $position [flop_center [lindex $candidate 0]]]
            if {$gap < $best_distance} {
                set best $candidate
                set best_distance $gap
            }
        }
    }
    return $best
}

# Flops of one clock in the order of its tree: the subtrees under a net
# follow each other, nearest first, so that a chain leaves a branch for a
# sibling where it can, and each branch is one snake.
proc branch_walk {net children groups centres band position_name} {
    upvar $position_name position
    set items {}
    if {[dict exists $groups $net]} {
        lappend items [list flops $net]
    }
    if {[dict exists $children $net]} {
        foreach child [dict get $children $net] {
            lappend items [list tree $child]
        }
    }
    set ordered {}
    while {[llength $items]} {
        set best 0
        set best_distance inf
        for {set i 0} {$i < [llength $items]} {incr i} {
            lassign [lindex $items $i] kind item
            set key [expr {$kind eq "flops" ? "$item flops" : $item}]
            set gap [manhattan $position [dict get $centres $key]]
            if {$gap < $best_distance} {
                set best $i
                set best_distance $gap
            }
        }
        lassign [lindex $items $best] kind item
        set items [lreplace $items $best $best]
        if {$kind eq "flops"} {
            set snake [nearest_snake [dict get $groups $item] $band $position]
            lappend ordered {*}$snake
            set position [flop_center [lindex $snake end]]
        } else {
            lappend ordered {*}[branch_walk $item $children $groups $centres $band position]
        }
    }
    return $ordered
}

proc branch_order {flops band position} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }

    # tree above the branches
    set children {}
    set roots {}
    set seen {}
    foreach leaf [dict keys $groups] {
        set net $leaf
        while {![dict exists $seen $net]} {
            dict set seen $net 1
            set parent [clock_parent $net]
            if {$parent eq "NULL"} {
                lappend roots $net
                break
            }
            dict lappend children $parent $net
            set net $parent
        }
    }

    # centre of the flops under each net, and of each branch's own flops
    set sums {}
    dict for {leaf members} $groups {
        set x 0
        set y 0
        foreach inst $members {
            lassign [flop_center $inst] fx fy
            incr x $fx
            incr y $fy
        }
        set count [llength $members]
        dict set sums "$leaf flops" [list $x $y $count]
        set net $leaf
        while {$net ne "NULL"} {
            set sum [expr {[dict exists $sums $net] ? [dict get $sums $net] : {0 0 0}}]
            dict set sums $net [list [expr {[lindex $sum 0] + $x}] [expr {[lindex $sum 1] + $y}] \
                [expr {[lindex $sum 2] + $count}]]
            set net [clock_parent $net]
        }
    }
    set centres [dict map {key sum} $sums {
        lassign $sum x y count
        list [expr {$x / $count}] [expr {$y / $count}]
    }]

    set ordered {}
    foreach root $roots {
        lappend ordered {*}[branch_walk $root $children $groups $centres $band position]
    }
    return $ordered
}

# Repeaters left without a load after their links are taken, back to the
# first net that still has one. Returns the counts of cells and nets removed.
proc remove_unloaded {nets} {
    set cells 0
    set removed 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} continue
        set loaded 0
        foreach iterm [$net getITerms] {
            incr loaded [$iterm isInputSignal]
        }
        if {$loaded} continue
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set cell [$driver getInst]
            if {![is_repeater $cell]} {
                error "scan: [$net getName] from [$cell getName] is left without a load"
            }
            set input [[$cell findITerm A] getNet]
            odb::dbInst_destroy $cell
            incr cells
            if {$input ne "NULL" && $input ni $nets} {
                lappend nets $input
            }
        }
        odb::dbNet_destroy $net
        incr removed
    }
    return [list $cells $removed]
}

# ---------------------------------------------------------------- order by wire and skew
# Early and late arrival of the rising clock at a pin, at one scene, in ps.
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene $pin}
    foreach line [split $text "\n"] {
        if {![regexp {^\(\S+ \^\) r (\S+) f (\S+)} $line -> rise fall]} continue
        foreach value [list $rise $fall] {
            if {[regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $value -> early late]} {
                return [list $early $late]
            }
        }
    }
    error "scan: no clock arrival at $pin in scene $scene"
}

proc pin_arrivals {pin} {
    return [concat [clock_arrival $pin ff] [clock_arrival $pin ss]]
}

# Earliest arrival of either edge at a flop's output, at one scene, in ps.
proc output_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene $pin}
    set earliest {}
    foreach line [split $text "\n"] {
        if {![regexp {^\(\S+ \^\) r (\S+) f (\S+)} $line -> rise fall]} continue
        foreach value [list $rise $fall] {
            if {[regexp {^(-?[0-9.]+):} $value -> early] && ($earliest eq "" || $early < $earliest)} {
                set earliest $early
            }
        }
    }
    if {$earliest eq ""} {
        error "scan: no arrival at $pin in scene $scene"
    }
    return $earliest
}

proc term_center {term} {
    if {[string match *dbBTerm* $term]} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [flop_center [$term getInst]]
}

# The chains of one clock from scan_order.py, which prices each link at its
# length and at the skew that it puts against hold, from the built tree's
# arrivals at FF and SS.
proc priced_chains {clock flops ends work} {
    set block [scan_block]
    set dbu [$block getDbUnitsPerMicron]
    set stem $work/scan_order_$clock

    set stream [open $stem.flops w]
    set nets {}
    foreach inst $flops {
        lassign [flop_center $inst] x y
        set leaf [[$inst findITerm CLK] getNet]
        dict set nets [$leaf getName] $leaf
        set name [string map {\\ {}} [$inst getName]]
        set output [get_pins $name/QN]
        puts $stream [format "%s %.3f %.3f %s %.2f %.2f %.2f %.2f %.2f %.2f" [$inst getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$leaf getName] \
            {*}[pin_arrivals [get_pins $name/CLK]] [output_arrival $output ff] [output_arrival $output ss]]
    }
    close $stream

    # the tree above the leaves, with the pessimism that a common net returns
    set stream [open $stem.tree w]
    set pending [dict values $nets]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set parent [clock_parent $net]
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set crpr {0.0 0.0}
        } else {
            set pin [get_pins [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
            lassign [pin_arrivals $pin] ff_early ff_late ss_early ss_late
            set crpr [list [expr {$ff_late - $ff_early}] [expr {$ss_late - $ss_early}]]
        }
        puts $stream [format "%s %s %.2f %.2f" [$net getName] \
            [expr {$parent eq "NULL" ? "-" : [$parent getName]}] {*}$crpr]
        if {$parent ne "NULL"} {
            lappend pending $parent
        }
    }
    close $stream

    set stream [open $stem.chains w]
    set index 0
    foreach {head tail} $ends {
        lassign $head hx hy
        lassign $tail tx ty
        puts $stream [format "%d %.3f %.3f %.3f %.3f" $index [expr {double($hx) / $dbu}] [expr {double($hy) / $dbu}] \
            [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}]]
        incr index
    }
    close $stream

    set log [exec python3 scripts/scan_order.py $stem.flops $stem.tree $stem.chains $stem.order]
    puts $log

    set by_name {}
    foreach inst $flops {
        dict set by_name [$inst getName] $inst
    }
    set chains {}
    set members {}
    set stream [open $stem.order]
    while {[gets $stream line] >= 0} {
        if {[regexp {^chain \d+$} $line]} {
            if {[llength $members]} {
                lappend chains $members
            }
            set members {}
        } else {
            lappend members [dict get $by_name $line]
        }
    }
    close $stream
    lappend chains $members
    if {[llength $chains] != [llength $ends] / 2 ||
        [llength [concat {*}$chains]] != [llength $flops]} {
        error "scan: the order for $clock does not hold its [llength $flops] flops in [expr {[llength $ends] / 2}] chains"
    }
    return $chains
}

# The chains stitched again on the built clock tree. Each chain keeps its
# ports, clock and length. The order starts from the tree (one branch after
# another) and from location, and scan_order.py keeps whichever ends
# cheaper once each link is priced at its wire and its expected hold slack,
# so that links cross branches only where the arrivals allow.
# A stretch of the order may hold no register that can end a chain,
# by the level's own rule (clear_chain_ends). Such a chain takes the nearest
# such register of a neighbouring chain, in the stretch nearest it, and gives
# that chain its own last member in return, so that lengths stay as they were.
# A swap is kept only if both chains can then end.
proc lend_chain_ends {ranges clock clocks} {
    set count [llength $ranges]
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lindex $ranges $chain]
        if {![catch {clear_chain_ends $members $clock $clocks}]} {
            continue
        }
        set lent 0
        for {set step 1} {$step < $count && !$lent} {incr step} {
            foreach donor [list [expr {$chain + $step}] [expr {$chain - $step}]] {
                if {$donor < 0 || $donor >= $count} {
                    continue
                }
                set given [lindex $ranges $donor]
                # the donor's members from the side that faces this chain
                set order [expr {$donor > $chain ? [lsort -integer [range_indices $given]]
                                                 : [lsort -integer -decreasing [range_indices $given]]}]
                foreach at $order {
                    set inst [lindex $given $at]
                    set mine  [concat [lrange $members 0 end-1] [list $inst]]
                    set yours [lreplace $given $at $at [lindex $members end]]
                    if {![catch {clear_chain_ends $mine $clock $clocks}] &&
                        ![catch {clear_chain_ends $yours $clock $clocks}]} {
                        lset ranges $chain $mine
                        lset ranges $donor $yours
                        puts "scan: chain $chain on $clock takes [$inst getName] from chain $donor to end on"
                        set lent 1
                        break
                    }
                }
                if {$lent} {
                    break
                }
            }
        }
        if {!$lent} {
            error "scan: no chain on $clock can lend chain $chain a register to end on"
        }
    }
    return $ranges
}

proc range_indices {list} {
    set indices {}
    for {set i 0} {$i < [llength $list]} {incr i} {
        lappend indices $i
    }
    return $indices
}

proc scan_restitch {chains limit first_port report} {
    set block [scan_block]
    set dbu [$block getDbUnitsPerMicron]
    # A branch spans a few microns, so its snake takes bands of eight rows.
    set band [expr {round(2.16 * $dbu)}]

    # chains as placement left them
    set old {}
    set heads {}
    set tails {}
    set port $first_port
    dict for {clock count} $chains {
        for {set chain 0} {$chain < $count} {incr chain} {
            lassign [scan_trace $port $limit] members head tail
            if {$head eq "NULL"} {
                error "scan: chain $port holds no flop"
            }
            dict lappend old $clock $members
            dict set heads $port $head
            dict set tails $port $tail
            incr port
        }
    }
    set old_chains [concat {*}[dict values $old]]
    set by_clock {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            dict lappend by_clock [clock_source [[$inst findITerm CLK] getNet]] $inst
        }
    }
    dict for {clock members} $by_clock {
        if {![dict exists $old $clock] ||
            [lsort [lmap inst $members { $inst getName }]] ne
            [lsort [lmap inst [concat {*}[dict get $old $clock]] { $inst getName }]]} {
            error "scan: the chains on $clock do not hold exactly its [llength $members] flops"
        }
    }

    # old links off
    set loose {}
    foreach members $old_chains {
        foreach inst $members {
            set iterm [$inst findITerm SI]
            lappend loose [$iterm getNet]
            $iterm disconnect
        }
    }
    dict for {port tail} $tails {
        lappend loose [$tail getNet]
        $tail disconnect
    }

    # new links
    set file [open $report w]
    set new_chains {}
    set port $first_port
    dict for {clock count} $chains {
        set driver [driver_of [dict get $heads $port]]
        if {$driver ne "NULL"} {
            set start [flop_center [$driver getInst]]
        } else {
            set start [flop_center [lindex [dict get $old $clock] 0 0]]
        }
        set ordered [branch_order [dict get $by_clock $clock] $band $start]
        set ends {}
        for {set chain 0} {$chain < $count} {incr chain} {
            set head [dict get $heads [expr {$port + $chain}]]
            set driver [driver_of $head]
            if {$driver ne "NULL"} {
                set head_point [flop_center [$driver getInst]]
            } else {
                set head_point [term_center [lindex [$head getBTerms] 0]]
            }
            lappend ends $head_point [term_center [dict get $tails [expr {$port + $chain}]]]
        }
        set ranges [priced_chains $clock $ordered $ends $::env(FLOW_OUT)]
        set ranges [lend_chain_ends $ranges $clock [dict keys $chains]]
        for {set chain 0} {$chain < $count} {incr chain} {
            set members [clear_chain_ends [lindex $ranges $chain] $clock [dict keys $chains]]

            set previous [dict get $heads $port]
            foreach inst $members {
                [$inst findITerm SI] connect $previous
                set previous [output_net $inst QN]
            }
            [dict get $tails $port] connect $previous
            lappend new_chains $members
            puts $file [format "chain %3d  clock %-5s flops %4d" $port $clock [llength $members]]
            foreach inst $members {
                puts $file "    [$inst getName]"
            }
            incr port
        }
    }
    close $file

    # repeaters of the old links
    lassign [remove_unloaded [lsort -unique $loose]] cells nets
    puts "scan: $cells buffers and inverters and $nets nets of the old links removed"

    puts [format "scan: %d chains stitched again on the clock tree" [llength $new_chains]]
    puts [format "scan: links across branches %d before, %d after, of %d" \
        [cross_branch_links $old_chains] [cross_branch_links $new_chains] \
        [expr {[llength [concat {*}$new_chains]] - [llength $new_chains]}]]
    puts [format "scan: link length %.0f um before, %.0f um after" \
        [expr {[link_length $old_chains] / double($dbu)}] [expr {[link_length $new_chains] / double($dbu)}]]
}
