# ---------------------------------------------------------------------------
# metal_eco.tcl  metal-only change of a routed level on spare cells
# ---------------------------------------------------------------------------

source flow/lib.tcl
source flow/scan.tcl
source flow/spares.tcl
source $::env(FLOW_HOOKS)
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/v0_mend.tcl
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1

read_kit_views $timing_corners
read_db $::env(ECO_BASE)
read_sdc $sdc_file
if {[info exists port_references_by_corner] && [llength $timing_corners] > 1} {
    split_port_references $timing_corners
}
wire_values
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set net_prefix $::env(ECO_NAME)_
set report_dir $::env(FLOW_OUT)/reports/eco
file mkdir $report_dir

# ---------------------------------------------------------------- spares by query
# A spare is free while its inputs sit on its group's ties and its output
# is open. The flop's output stays on its chain, so only its D is checked.
proc spare_is_free {inst group} {
    set ties [list ${::spare_prefix}${group}_low ${::spare_prefix}${group}_high]
    set flop [string match SDF* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$flop} {
            if {$pin eq "D" && ($net eq "NULL" || [$net getName] ni $ties)} {
                return 0
            }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ni $ties} {
                return 0
            }
        } elseif {$net ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc find_spare {group kind} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match ${::spare_prefix}${group}_* $name]} continue
        if {[spare_kind [[$inst getMaster] getName]] ne $kind} continue
        if {[dict exists $::eco_used $name] || ![spare_is_free $inst $group]} continue
        lappend found $name
    }
    if {![llength $found]} {
        error "eco: no free $kind spare in group $group"
    }
    return [[ord::get_db_block] findInst [lindex [lsort $found] 0]]
}

# ---------------------------------------------------------------- signals
proc gate_net {name} {
    set net [[ord::get_db_block] findNet $::net_prefix$name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $::net_prefix$name]
    }
    return $net
}

proc signal_net {signal} {
    set block [ord::get_db_block]
    switch -- [lindex $signal 0] {
        net {
            set net [find_object Net [lindex $signal 1]]
        }
        gate {
            set net [gate_net [lindex $signal 1]]
        }
        pin {
            set inst [dict get $::eco_gate_inst [lindex $signal 1]]
            set net [[$inst findITerm [lindex $signal 2]] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "eco: no net for '$signal'"
    }
    return $net
}

# Names with brackets are kept escaped in the database.
proc find_object {kind name} {
    set block [ord::get_db_block]
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    return $object
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$old ne "NULL"} {
        dict set ::eco_touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::eco_touched [$net getName] 1
    puts [format "eco: %s/%s from %s to %s" [$inst getName] $pin \
        [expr {$old eq "NULL" ? "(open)" : [$old getName]}] [$net getName]]
}

# ---------------------------------------------------------------- wires to write back
# A net's wire as the list of its elements (flow/lib.tcl), so that the
# wires which the router moves or patches outside the change can be put
# back as they were.
proc write_wire {net elements} {
    set tech [[ord::get_db] getTech]
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach element $elements {
        if {[llength $element] == 5} {
            lassign $element layer x1 y1 x2 y2
            $encoder newPath [$tech findLayer $layer] ROUTED
            $encoder addPoint $x1 $y1
            $encoder addPoint $x2 $y2
        } elseif {[llength $element] == 3} {
            lassign $element via x y
            set tech_via [$tech findVia $via]
            $encoder newPath [$tech_via getBottomLayer] ROUTED
            $encoder addPoint $x $y
            $encoder addTechVia $tech_via
        } else {
            lassign $element layer x y - dx1 dy1 dx2 dy2
            $encoder newPath [$tech findLayer $layer] ROUTED
            $encoder addPoint $x $y
            $encoder addRect $dx1 $dy1 $dx2 $dy2
        }
    }
    $encoder end
}

set base_wires {}
set base_unread 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[catch {dict set base_wires [$net getName] [wire_elements $net]}]} {
        incr base_unread
    }
}
puts "eco: [dict size $base_wires] wires kept for writing back, $base_unread of another form"

# ---------------------------------------------------------------- before
set base_places {}
set base_masters {}
foreach inst [$block getInsts] {
    dict set base_places [$inst getName] [$inst getLocation]
    dict set base_masters [$inst getName] [[$inst getMaster] getName]
}
set base_count [llength [$block getInsts]]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# ---------------------------------------------------------------- spares
set eco_used {}
set eco_gate_inst {}
set eco_touched {}
foreach gate $eco_gates {
    lassign $gate name group kind pins
    set inst [find_spare $group $kind]
    dict set eco_used [$inst getName] $name
    dict set eco_gate_inst $name $inst
    $inst setDoNotTouch 0
    set box [$inst getBBox]
    puts [format "eco: spare %s (%s) at %.3f %.3f um takes %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $name]
}
foreach net [$block getNets] {
    if {[string match ${spare_prefix}*_low [$net getName]] || [string match ${spare_prefix}*_high [$net getName]]} {
        $net setDoNotTouch 0
    }
}

foreach gate $eco_gates {
    lassign $gate name group kind pins
    set inst [dict get $eco_gate_inst $name]
    if {$kind ne "sdfh"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                reconnect $iterm [gate_net $name]
            }
        }
    }
}
foreach gate $eco_gates {
    lassign $gate name group kind pins
    set inst [dict get $eco_gate_inst $name]
    dict for {pin signal} $pins {
        reconnect [$inst findITerm $pin] [signal_net $signal]
    }
}
foreach item $eco_reconnect {
    lassign $item inst_name pin signal
    set inst [find_object Inst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    reconnect [$inst findITerm $pin] [signal_net $signal]
}

# Kept cells and tie nets stay kept, the used spares among them.
foreach net [$block getNets] {
    if {[string match ${spare_prefix}*_low [$net getName]] || [string match ${spare_prefix}*_high [$net getName]]} {
        $net setDoNotTouch 1
    }
}
dict for {name gate} $eco_used {
    set inst [$block findInst $name]
    if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# ---------------------------------------------------------------- routing
# The touched nets lose their wires and are routed again, the rest keep theirs.
foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -via_in_pin_bottom_layer [lindex $route_via_in_pin 0] -via_in_pin_top_layer [lindex $route_via_in_pin 1]
# The router patches and moves wires outside the change too. Those go back
# to release 1.2's, but for the nets whose old wires then break a rule
# against the change's, which keep the router's. The router's own check
# has to find the layout clean.
proc violation_nets {report} {
    set nets {}
    set count 0
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            dict set nets $name 1
        }
    }
    close $stream
    return [list $count [dict keys $nets]]
}

set router_wires {}
dict for {name elements} $base_wires {
    if {[dict exists $eco_touched $name]} continue
    set net [$block findNet $name]
    set now [wire_elements $net]
    if {$now ne $elements} {
        dict set router_wires $name $now
        write_wire $net $elements
    }
}
puts "eco: [dict size $router_wires] wires outside the change written back as they were"
set kept {}
for {set round 1} {1} {incr round} {
    set report $report_dir/check_drc_$round.rpt
    detailed_route -check_only -output_drc $report \
        -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -via_in_pin_bottom_layer [lindex $route_via_in_pin 0] -via_in_pin_top_layer [lindex $route_via_in_pin 1]
    lassign [violation_nets $report] count nets
    puts "eco: check $round, $count violations"
    if {$count == 0} break
    set back 0
    foreach name $nets {
        if {[dict exists $router_wires $name] && ![dict exists $kept $name]} {
            write_wire [$block findNet $name] [dict get $router_wires $name]
            dict set kept $name 1
            incr back
        }
    }
    if {$back == 0} {
        error "eco: $count violations that no written-back wire explains, see $report"
    }
}
puts "eco: [dict size $kept] nets outside the change keep the router's wires: [lsort [dict keys $kept]]"

set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
puts "eco: $antenna_count antenna violations"
puts "eco: [dict size $eco_touched] nets routed again: [lsort [dict keys $eco_touched]]"

# ---------------------------------------------------------------- V0s under routed M1
mend_buried_v0 $::env(ECO_CELL_V0) $report_dir/v0_mend_drc.rpt

# ---------------------------------------------------------------- census
# Every cell stays as it was, and every spare that the change does not use
# stays as built.
set faults {}
if {[llength [$block getInsts]] != $base_count} {
    lappend faults "the level holds [llength [$block getInsts]] cells, it held $base_count"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_places $name]} {
        lappend faults "$name is new"
        continue
    }
    if {[$inst getLocation] ne [dict get $base_places $name]} {
        lappend faults "$name has moved"
    }
    if {[[$inst getMaster] getName] ne [dict get $base_masters $name]} {
        lappend faults "$name is now a [[$inst getMaster] getName]"
    }
}
set left {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_spare $inst] || [string match TIE* [[$inst getMaster] getName]]} continue
    regexp "^$spare_prefix\(\[^_\]+\)_" $name -> group
    if {[dict exists $eco_used $name]} {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
        }
        puts "eco: census $name used as [dict get $eco_used $name]: [join $pins { }]"
        continue
    }
    if {![spare_is_free $inst $group]} {
        lappend faults "$name is not used by the change and no longer as built"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "$name is [$inst getPlacementStatus]"
    }
    dict incr left $group
}
dict for {group count} $left {
    puts "eco: census group $group keeps $count free spares"
}
foreach line [lrange $faults 0 19] {
    puts "eco: FAIL $line"
}
if {[llength $faults]} {
    error "eco: [llength $faults] cells changed or spares not as built"
}
puts "eco: census passed, [dict size $eco_used] spares used, no cell added, removed, moved or resized"

# ---------------------------------------------------------------- final views
save_stage final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] [stage_file final v]

set rules $::kit_dir/rcx_patterns.rules
extract_for_timing $rules
write_spef [stage_file final spef]
set report_stage final
source flow/report.tcl
