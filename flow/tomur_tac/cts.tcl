# ---------------------------------------------------------------------------
# cts.tcl  tomur_tac clk trunk, local trees and SRAM clock pins
# ---------------------------------------------------------------------------

open_stage 5_place $timing_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# A grade may split clock gates that its port paths reach, a copy for each
# group of nearby registers, and take faster cells on those paths, before
# the trees are built.
if {[info exists clock_gate_split] || [info exists clock_port_registers]} {
    source flow/gate_split.tcl
}
if {[info exists clock_gate_split]} {
    if {[info exists port_path_flavour]} {
        swap_flavour {*}$port_path_flavour
    }
    set split_gates [split_clock_gates $clock_gate_split $clock_gate_group $clock_gate_cell]
}
detailed_placement

# ---------------------------------------------------------------- SRAM clock pins off
# The tree builder would give the banks a macro tree of their own, clocked
# well before the registers around them, so their clock pins leave the net
# while the tree is built.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set iterm [$inst findITerm $sram_clock_pin]
        lappend sram_pins $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- clk trunk
# clk runs from the north-edge centre along the strip as a balanced binary
# trunk: the centre, one branch a half row, one a pair of tiles, and one tap
# over each tile's pin gap. Each register on clk and each tile's clock pin
# hang on the tap of the tile column below them, and the tree builder grows
# only the local trees under the taps, where it sets each tile's own
# insertion delay against its neighbours.
set dbu      [$block getDbUnitsPerMicron]
set tiles    [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "tac_tile" ? [$inst getName] : [continue]}
}]]
set trunk_y  [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set trunk_y  [expr {$trunk_y + round($clock_trunk_height * $dbu)}]
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]

proc tile_centre {name} {
    set box [[$::block findInst $name] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc trunk_buffer {name x input} {
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    $inst setLocation [expr {$x - [$::trunk_master getWidth] / 2}] $::trunk_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::trunk_nets [$output getName]
    return $output
}

# The branch over a group of tiles drives the two branches over its halves,
# with a repeater where the way to them is longer than one tile.
proc trunk_branch {name group input} {
    set centres [lmap tile $group { tile_centre $tile }]
    set x [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2}]
    set net [trunk_buffer $name $x $input]
    if {[llength $group] == 1} {
        return [list [lindex $group 0] $net]
    }
    set half [expr {[llength $group] / 2}]
    set taps {}
    foreach side {west east} part [list [lrange $group 0 $half-1] [lrange $group $half end]] {
        set child_centres [lmap tile $part { tile_centre $tile }]
        set child_x [expr {([tcl::mathfunc::min {*}$child_centres] + [tcl::mathfunc::max {*}$child_centres]) / 2}]
        set feed $net
        if {abs($child_x - $x) > $::clock_trunk_reach * $::dbu} {
            set feed [trunk_buffer ${name}_${side}_repeater [expr {($x + $child_x) / 2}] $net]
        }
        lappend taps {*}[trunk_branch ${name}_$side $part $feed]
    }
    return $taps
}

set clk_net  [[$block findBTerm clk] getNet]
set sinks    {}
foreach iterm [$clk_net getITerms] {
    set cell   [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {$master ne "tac_tile" && ![is_flop $cell] && ![string match ICG* $master]} {
        error "cts: clk drives [$cell getName], which is no register, clock gate or tile"
    }
    lappend sinks $iterm
    $iterm disconnect
}
set trunk_nets [list [$clk_net getName]]
set taps [trunk_branch clk_trunk $tiles $clk_net]

# A grade may hold the trunk to the upper layers, whose wires are wider.
# The taps' own nets stay free, since the local trees grow from them.
if {[info exists clock_trunk_layers]} {
    set tap_names  [lmap {tile net} $taps { $net getName }]
    set trunk_nets [lmap net $trunk_nets { expr {$net in $tap_names ? [continue] : $net} }]
    keep_routing_layers $trunk_nets $clock_trunk_layers
    puts "cts: [llength $trunk_nets] trunk nets kept to $clock_trunk_layers"
}

# ---------------------------------------------------------------- sinks on the taps
set columns {}
foreach {tile net} $taps {
    lappend columns [list [[$block findInst $tile] getBBox] $net]
}
foreach iterm $sinks {
    set cell [$iterm getInst]
    lassign [pin_centre $iterm] x y
    set best ""
    set best_distance inf
    foreach column $columns {
        lassign $column box net
        set distance [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
}

# A grade may leave the tiles' clock pins off the local trees while they
# are built, since each tree would otherwise grow as deep as a tile's
# insertion delay to balance the registers against the tile's own.
if {[info exists clock_tiles_after_tree] && $clock_tiles_after_tree} {
    foreach {tile tap} $taps {
        [[$block findInst $tile] findITerm clk] disconnect
    }
}

# ---------------------------------------------------------------- trees
# The trees behind the clock gates, and those of pclk and tck from their
# ports, come first. The trees under the taps then see the time behind each
# gate, as they see each tile's insertion delay, and balance against both.
set tap_nets   [lmap {tile net} $taps { $net getName }]
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set input [[$inst findITerm CLK] getNet]
        if {$input ne "NULL" && [$input getName] in $tap_nets} {
            # A split gate drives its few nearby registers itself.
            if {[info exists split_gates] && [$inst getName] in $split_gates} continue
            lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }
}
lappend gated_nets [[[$block findBTerm pclk] getNet] getName] [[[$block findBTerm tck] getNet] getName]

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr none
clock_tree_synthesis -clk_nets $tap_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr none


# ---------------------------------------------------------------- tile clock pins
# A tile's registers come its own insertion delay after its clock pin, and
# hanging on the tap they came well before the top's registers. Each tile's
# pin moves to the net of its tap's tree, near the pin, that brings the
# tile's registers nearest the top registers' mean, at SS and at FF alike,
# since setup binds at the one and hold at the other.
proc tile_insertion {view} {
    set file [open $view]
    set text [read $file]
    close $file
    set start [string first {pin("clk")} $text]
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        if {$start < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.]+)} $text -> value]} {
            error "cts: $view gives no $kind for clk"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

proc arrival_at {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
    if {![regexp {\(\S+ \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "cts: no clock arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

proc tree_nets {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
                lappend nets [[$cell findITerm Y] getNet]
            }
        }
    }
    return $nets
}

set ::clock_tree_built 1
estimate_parasitics -placement
set aims  {}
foreach corner $timing_corners {
    set insertion [tile_insertion [corner_view [lindex $timing_views 0] $corner]]
    dict set aims $corner [expr {[mean_clock_arrival clk $corner] - $insertion}]
}
set reach [expr {round($clock_tile_reach * $dbu)}]
set left  {}
foreach {tile tap} $taps {
    set pin [[$block findInst $tile] findITerm clk]
    lassign [pin_centre $pin] x y
    set best $tap
    set best_gap inf
    foreach net [tree_nets $tap] {
        set driver [driver_of $net]
        lassign [pin_centre $driver] dx dy
        if {abs($dx - $x) + abs($dy - $y) > $reach} continue
        set output [[$driver getInst] getName]/[[$driver getMTerm] getName]
        set gap 0.0
        dict for {corner aim} $aims {
            set gap [expr {max($gap, abs([arrival_at $output $corner] - $aim))}]
        }
        if {$gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    set old [$pin getNet]
    if {$old ne "NULL"} {
        $pin disconnect
    }
    $pin connect $best
    if {$old ne "NULL" && $old ne $best} {
        lappend left $old
    }
    puts [format "cts: %s clock pin on %s, at most %.1f ps from its aims" $tile [$best getName] $best_gap]
}

# The split gates take their clock from the net near each that prices its
# registers best, before a leaf left without a load goes.
if {[info exists clock_gate_split]} {
    foreach gate $split_gates {
        set old [[[$block findInst $gate] findITerm CLK] getNet]
        place_gate_clocks [list $gate] clk $timing_corners $clock_gate_reach $clock_gate_window $clock_gate_price
        set new [[[$block findInst $gate] findITerm CLK] getNet]
        if {$old ne $new && $old ni $left} {
            lappend left $old
        }
    }
}

# So do the registers on port paths that a grade names, from the net near
# each that brings it nearest the mean.
if {[info exists clock_port_registers]} {
    foreach {patterns aim} $clock_port_registers {
        foreach net [place_register_clocks $patterns clk $timing_corners $clock_register_reach $aim \
                         $clock_register_slew $clock_register_chain] {
            if {$net ni $left} {
                lappend left $net
            }
        }
    }
}

# A leaf that served only a tile's pin is left without a load, and goes.
lassign [remove_unloaded $left] cells nets
puts "cts: $cells clock buffers left without a load removed"

# ---------------------------------------------------------------- SRAM clock pins on
# Each bank takes its clock from a buffer of its own beside the pin, fed
# from the net that feeds the leaf of the nearest register that the tree
# reaches through buffers alone, so it comes at the registers' latency and
# behind no clock gate. Both banks on that leaf put 110 ps of slew on its
# 29 pins, as the east bank's pin lay 15 um from it.
proc buffered_from {net root} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $root} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set sram_buffer_count 0
foreach {iterm root_name} $sram_pins {
    set root [$block findNet $root_name]
    lassign [pin_centre $iterm] x y
    set best ""
    set best_distance inf
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        set clock_net [[$inst findITerm CLK] getNet]
        lassign [pin_centre [$inst findITerm CLK]] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance && [buffered_from $clock_net $root]} {
            set best $clock_net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register on $root_name near [[$iterm getInst] getName]"
    }

    set feed $best
    set master [$trunk_master getName]
    set leaf_driver [driver_of $best]
    if {$best ne $root && $leaf_driver ne "NULL"} {
        set feed [[[$leaf_driver getInst] findITerm A] getNet]
        set master [[[$leaf_driver getInst] getMaster] getName]
    }
    set bank [$iterm getInst]
    set name sram_clock_buffer_[incr sram_buffer_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set bank_box [$bank getBBox]
    set halo [expr {round($sram_halo * $dbu)}]
    if {$x - [$bank_box xMin] > [$bank_box xMax] - $x} {
        set buffer_x [expr {[$bank_box xMax] + $halo}]
    } else {
        set buffer_x [expr {[$bank_box xMin] - $halo - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    puts [format "cts: %s on %s (%s) from %s, beside the register %.1f um away" [$bank getName] $name $master \
        [$feed getName] [expr {$best_distance / double($dbu)}]]
}

# ---------------------------------------------------------------- budgets after the tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
if {[info exists port_references_by_corner]} {
    split_port_references $timing_corners
}

# ---------------------------------------------------------------- chains on the trees
# The chains are stitched again on the built trees' arrivals, as in the
# tile, with the top's own rule for their ends. They follow the tile clock
# pins, whose choice reads the trees before the constraints are read again.
source flow/tomur_tac/chain_ends.tcl
scan_restitch $scan_chains $scan_chain_limit $scan_first_port [stage_file scan_chains_cts txt]
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
# The database before hold repair, for the causes of hold misses
write_db [stage_file 6_cts_prehold odb]
repair_hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement

save_stage 6_cts

# ---------------------------------------------------------------- reports
set report_stage 6_cts
source flow/report.tcl
report_clock_skew > $::env(FLOW_OUT)/reports/6_cts/skew.rpt
