# ---------------------------------------------------------------------------
# chain_ends.tcl  tomur_tac chain ends on registers that reset
# ---------------------------------------------------------------------------

# A chain that ends on a data register without a reset shows an unknown
# value on its scan output after reset. The top's stitch moves to each
# chain's end the member nearest it that resets and is no synchronizer's
# first stage: one of the registers named in the settings, in their order,
# else one that synthesis gave a synchronous reset.
rename clear_chain_ends clear_synchronizer_ends

proc resets_as {inst pattern} {
    set name [string map {\\ {}} [$inst getName]]
    if {$pattern eq "synchronous"} {
        return [regexp {\$_SDFFE?_} $name]
    }
    return [string match $pattern $name]
}

proc clear_chain_ends {members clock clocks} {
    set members [clear_synchronizer_ends $members $clock $clocks]
    foreach pattern [concat $::scan_end_registers synchronous] {
        for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
            set inst [lindex $members $i]
            if {![resets_as $inst $pattern] || [is_sync_first_stage $inst $clock $clocks]} continue
            # The first member may end the chain if the next can start it.
            if {$i == 0 && ([llength $members] < 2 ||
                            [is_sync_first_stage [lindex $members 1] $clock $clocks])} continue
            return [concat [lreplace $members $i $i] [list $inst]]
        }
    }
    error "scan: a chain on $clock holds no register that resets"
}
