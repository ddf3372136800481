# ---------------------------------------------------------------------------
# regions.tcl  registers held to the tile, west and centre regions
# ---------------------------------------------------------------------------

# Region name and the name prefixes of its members. In the tile regions a
# pattern's index counts in words of the given width.
proc region_members {} {
    set members {}
    for {set t 0} {$t < $::tile_count} {incr t} {
        set prefixes {}
        foreach {pattern width} $::local_cells {
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend prefixes [format $pattern [expr {$t * $width + $bit}]]
            }
        }
        dict set members local_$t $prefixes
    }
    dict set members west   $::west_logic
    dict set members centre $::centre_logic
    if {[info exists ::ingress_logic]} {
        dict set members ingress $::ingress_logic
    }
    return $members
}

proc hold_registers {} {
    set block [ord::get_db_block]
    dict for {name prefixes} [region_members] {
        set region [$block findRegion $name]
        if {$region eq "NULL"} {
            error "regions: the floorplan has no region $name"
        }
        foreach inst [$block getInsts] {
            if {[$inst getRegion] ne "NULL"} continue
            set inst_name [string map {\\ {}} [$inst getName]]
            foreach prefix $prefixes {
                if {[string first $prefix $inst_name] == 0} {
                    $region addInst $inst
                    break
                }
            }
        }
        set count [llength [$region getRegionInsts]]
        if {$count == 0} {
            error "regions: no instance matches the members of $name"
        }
        puts "regions: $count instances in $name"
    }
}
