# ---------------------------------------------------------------------------
# port_buffers.tcl  port buffers put back on the routed database
# ---------------------------------------------------------------------------

# restore_port_buffers PORTS: each input port of PORTS {name cell} whose net
# meets a cell other than a buffer gets a buffer of that cell again, which
# drives every load that the port drove. The buffer is put at its pin and
# legalized to the nearest sites that the rows allow, and neighbours may
# shift to make room. The port's old wire and the wires of every cell that
# moved are taken out, and the router routes those nets and the new one,
# with the wires of all other nets kept. The new buffers are kept from the
# later repairs.
proc restore_port_buffers {ports} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set todo  {}
    foreach entry $ports {
        lassign $entry name cell
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "port buffers: no port $name"
        }
        if {[$bterm getIoType] ne "INPUT"} {
            error "port buffers: $name is not an input"
        }
        if {[get_lib_cells */$cell] eq ""} {
            error "port buffers: no cell $cell"
        }
        set net [$bterm getNet]
        set bare {}
        set loads 0
        foreach iterm [$net getITerms] {
            incr loads
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend bare $pin
            }
        }
        if {$loads == 0} {
            error "port buffers: $name has no load"
        }
        if {![llength $bare]} {
            puts "port buffers: $name meets buffers alone, left as it is"
            continue
        }
        puts "port buffers: $name meets [llength $bare] of $loads loads with no buffer: [join $bare {, }]"
        lappend todo $name $cell $net
    }
    if {![llength $todo]} {
        return
    }

    # Every cell's place before, so that any cell that legalizing moves
    # has its nets routed again.
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }

    global_route -start_incremental
    set touched {}
    set added {}
    foreach {name cell net} $todo {
        set box [[$block findBTerm $name] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [list $x $y] \
                        -buffer_name port_buffer_$name -net_name ${name}_buffered]
        lappend added [get_full_name $buffer]
        lappend touched [$net getName]
    }
    detailed_placement
    global_route -end_incremental

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$name in $added} {
            set location [$inst getLocation]
            puts "port buffers: $name of [[$inst getMaster] getName] at\
                  [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] um"
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    lappend touched [[$iterm getNet] getName]
                }
            }
            continue
        }
        if {![dict exists $before $name]} {
            error "port buffers: $name is new, though no buffer of this stage"
        }
        if {[dict get $before $name] ne [$inst getLocation]} {
            puts "port buffers: $name moved from [dict get $before $name] to [$inst getLocation] to make room"
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    lappend touched [[$iterm getNet] getName]
                }
            }
        }
    }

    # The touched nets lose their wires and are routed again.
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "port buffers: net $name to be routed again"
    }
    set report_dir $::env(FLOW_OUT)/reports/9_eco
    file mkdir $report_dir
    detailed_route -output_drc $report_dir/port_buffers_drc.rpt \
        -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
        -via_in_pin_bottom_layer [lindex $::route_via_in_pin 0] -via_in_pin_top_layer [lindex $::route_via_in_pin 1]
    foreach name [lsort -unique $touched] {
        if {[[$block findNet $name] getWire] eq "NULL"} {
            error "port buffers: net $name has no wire after routing"
        }
    }
    foreach name $added {
        set_dont_touch [get_cells $name]
    }
}
