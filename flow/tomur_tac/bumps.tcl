# ---------------------------------------------------------------------------
# bumps.tcl  bump array and its M9 feed points for sign-off
# ---------------------------------------------------------------------------

source flow/lib.tcl
source flow/tomur_tac/setup.tcl
read_lef $::lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $::lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::lef_dir/fakeram_256x64.lef
read_lef $abstracts
read_db $::env(FLOW_OUT)/3_power.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set m9    [[[$block getDataBase] getTech] findLayer M9]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ---------------------------------------------------------------- regions
set strip_y0 [tcl::mathfunc::min {*}[lmap row [$block getRows] { um [lindex [$row getOrigin] 1] }]]
set tile_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tac_tile"} {
        set tile_top [expr {max($tile_top, [um [[$inst getBBox] yMax]])}]
    }
}
set tile_bottom [um [$die yMin]]
set strip_top   [um [[$block getCoreArea] yMax]]
set half        [expr {$bump_size / 2}]

# ---------------------------------------------------------------- array
# Columns are centred on the die. Two rows lie over the tile row, centred on
# the space that the floorplan keeps for it below the strip, so that a
# shorter tile moves no bump, and the third over the strip.
set width   [um [$die dx]]
set columns [expr {int(($width - $bump_size) / $bump_pitch) + 1}]
set x0      [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set y0      [expr {($tile_bottom + $strip_y0 - $strip_gap) / 2 - $bump_pitch / 2}]
set rows    {}
for {set j 0} {$j < 3} {incr j} {
    set y [expr {$y0 + $j * $bump_pitch}]
    set over_tiles [expr {$y + $half <= $tile_top}]
    set over_strip [expr {$y - $half >= $strip_y0 && $y + $half <= $strip_top}]
    if {$j < 2 && !$over_tiles || $j == 2 && !$over_strip} {
        error "bumps: row $j at y $y um does not lie over its region"
    }
    lappend rows $y
}

# ---------------------------------------------------------------- M9 straps
set straps {}
foreach net {VDD VDD_TST VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            dict lappend straps $net [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
        }
    }
}

# ---------------------------------------------------------------- feed points
# Each strap of the bump's own net that lies wholly under the pad gets three
# points across the pad's height.
set sources [dict create VDD {} VDD_TST {} VSS {}]
set counts  [dict create VDD 0 VDD_TST 0 VSS 0]
for {set j 0} {$j < 3} {incr j} {
    set y [lindex $rows $j]
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {$x0 + $i * $bump_pitch}]
        if {($i + $j) % 2 == 0} {
            set net VSS
        } elseif {$y < $tile_top} {
            set net VDD_TST
        } else {
            set net VDD
        }
        set found 0
        foreach strap [dict get $straps $net] {
            lassign $strap sx0 sx1 sy0 sy1
            if {$sx0 < $x - $half || $sx1 > $x + $half || $sy0 > $y - $half || $sy1 < $y + $half} continue
            set sx [expr {($sx0 + $sx1) / 2}]
            foreach dy [list [expr {-$half / 2}] 0 [expr {$half / 2}]] {
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $sx [expr {$y + $dy}]]
            }
            incr found
        }
        if {!$found} {
            error [format "bumps: the %s bump at (%.3f, %.3f) um has no M9 strap of its net under it" $net $x $y]
        }
        dict incr counts $net
    }
}

# ---------------------------------------------------------------- sign-off configuration
# The block between the two marker lines is rewritten, the rest kept.
set config signoff/tomur_tac.toml
set first  "# bumps: written by flow/tomur_tac/bumps.tcl from the power grid"
set last   "# bumps: end"
set text   "$first\n"
append text [format "# %d columns at %.3f + %g i um, rows at %s um, %g um pads on M9\n" \
    $columns $x0 $bump_pitch [join [lmap y $rows { format %.3f $y }] ", "] $bump_size]
append text "\[power\]\n"
foreach net {VDD VDD_TST VSS} {
    append text "sources.$net = \[\n    [join [dict get $sources $net] ",\n    "],\n\]\n"
}
append text $last

set file [open $config]
set old  [read $file]
close $file
set start [string first $first $old]
set end   [string first $last $old]
if {$start < 0 || $end < $start} {
    error "bumps: $config has no marked block for the bumps"
}
set file [open $config w]
puts -nonewline $file [string replace $old $start [expr {$end + [string length $last] - 1}] $text]
close $file

dict for {net count} $counts {
    puts "bumps: $count $net bumps, [llength [dict get $sources $net]] feed points"
}
