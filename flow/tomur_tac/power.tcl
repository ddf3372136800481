# ---------------------------------------------------------------------------
# power.tcl  tomur_tac VDD strip grid, VDD_TST tile grid, joined VSS
# ---------------------------------------------------------------------------

open_stage 2_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD     -inst_pattern .*         -pin_pattern {^VDD$}     -power
add_global_connection -net VSS     -inst_pattern .*         -pin_pattern {^VSS$}     -ground
add_global_connection -net VDD_TST -inst_pattern .*         -pin_pattern {^VDD_TST$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TST

# ---------------------------------------------------------------- core grid
# Horizontal straps are counted so that they stay over their own row: VDD
# over the strip, VDD_TST over the tiles. M9 runs the full height with
# separate VDD and VDD_TST straps and VSS between them, and joins each M8
# strap of its own net, so VSS is one net over the whole die.
set core_y0    [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_y1    [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set strip_y0   [tcl::mathfunc::min {*}[lmap row [$block getRows] { expr {[lindex [$row getOrigin] 1] / double($dbu)} }]]

# A band takes every pair of straps that fits in it. Counted by the first
# strap alone, the strip lost the pair over its top rows, where the stream
# port buffers then hung 4 um below the last M6 strap.
proc band_straps {values y0 y1} {
    global core_y0
    set pitch [dict get $values pitch]
    set reach [expr {[dict get $values spacing] + 1.5 * [dict get $values width]}]
    set count [expr {int(($y1 - $y0 - [dict get $values offset] - $reach) / $pitch) + 1}]
    dict set values offset [expr {$y0 - $core_y0 + [dict get $values offset]}]
    dict unset values pitch
    return [concat [dict_options $values] -pitch $pitch -number_of_straps $count]
}

define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins -nets {VDD VSS}
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins -nets {VDD VSS}
add_pdn_stripe -grid core_grid -layer M5 {*}[dict_options $strap_m5] -nets {VDD VSS}

# ---------------------------------------------------------------- ingress gap
# The stream port buffers, the banks' clock buffers and the ingress flops
# crowd the rows between the banks, which the core M5 pitch crosses only
# once. Their rails are 18 nm wide, so a cell's drop grows with the square
# of its distance from an M5 strap: with pairs only halfway between the core
# ones, cells at the gap's west edge were 3.1 um from one and that corner read
# 1.95% of drop at the workload (run TS10). Pairs at a quarter of the core
# pitch bring every cell there within about 1.8 um of one.
set bank_edges  [lsort -real -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] : [continue]}
}]]
set gap_x0      [expr {[lindex $bank_edges 0 1] / double($dbu) + $sram_halo}]
set gap_x1      [expr {[lindex $bank_edges 1 0] / double($dbu) - $sram_halo}]
set core_x0     [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m5_pitch    [dict get $strap_m5 pitch]
set m5_offset   [dict get $strap_m5 offset]
set m5_pair     [expr {2 * [dict get $strap_m5 width] + [dict get $strap_m5 spacing]}]
set steps       [expr {round($m5_pitch / $gap_strap_pitch)}]
if {abs($steps * $gap_strap_pitch - $m5_pitch) > 1e-6} {
    error "power: the gap strap pitch $gap_strap_pitch um does not divide the M5 pitch $m5_pitch um"
}
set gap_straps  {}
for {set step 1} {$core_x0 + $m5_offset + $step * $gap_strap_pitch + $m5_pair <= $gap_x1} {incr step} {
    set x [expr {$core_x0 + $m5_offset + $step * $gap_strap_pitch}]
    # Every steps-th position is a core strap already.
    if {$x >= $gap_x0 && $step % $steps != 0} {
        lappend gap_straps $x
    }
}
if {[llength $gap_straps] == 0} {
    error "power: no M5 strap fits the ingress gap from $gap_x0 to $gap_x1 um"
}
foreach x $gap_straps {
    add_pdn_stripe -grid core_grid -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
        -pitch $m5_pitch -offset [expr {$x - $core_x0}] -number_of_straps 1 -nets {VDD VSS}
}
puts [format "power: %d M5 pairs in the ingress gap from %.3f to %.3f um, at %s um" [llength $gap_straps] $gap_x0 $gap_x1 \
    [join [lmap x $gap_straps {format %.3f $x}] {, }]]

add_pdn_stripe -grid core_grid -layer M6 {*}[band_straps $strap_m6 $strip_y0 $core_y1] -nets {VDD VSS}
add_pdn_stripe -grid core_grid -layer M7 {*}[dict_options $strap_m7] -nets {VDD VSS}
add_pdn_stripe -grid core_grid -layer M8 {*}[band_straps $strap_m8_strip $strip_y0 $core_y1] -nets {VDD VSS}
add_pdn_stripe -grid core_grid -layer M8 {*}[band_straps $strap_m8 $core_y0 $strip_y0] -nets {VDD_TST VSS}
add_pdn_stripe -grid core_grid -layer M9 {*}[dict_options $strap_m9] -nets {VDD VDD_TST VSS}
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the
# kit's cut spacing, so their cuts are spread.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- tiles
# Each tile's M6 straps are its supply pins, reached from VDD_TST and VSS
# straps on M7 under the row's M8 straps.
set tile_master   [[ord::get_db] findMaster tac_tile]
set channel_width [expr {$tile_pitch - [$tile_master getWidth] / double($dbu)}]
define_pdn_grid -name tile_grid -voltage_domains CORE -macro -cells tac_tile \
    -halo [list [expr {$channel_width / 2}] $south_margin [expr {$channel_width / 2}] [expr {$strip_gap - 1.08}]]
add_pdn_stripe -grid tile_grid -layer M7 {*}[dict_options $strap_m7] -nets {VDD_TST VSS}
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tile_grid -layers {M7 M8}

# ---------------------------------------------------------------- SRAMs
# Upright, the banks' M4 rails run east to west. Sparse M5 straps cross
# them and leave most M5 tracks to the bundles that pass over, and M6
# straps join those to the strip's M7.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo [lrepeat 4 $sram_halo]
add_pdn_stripe -grid sram_grid -layer M5 {*}[dict_options $strap_sram_m5] -nets {VDD VSS}
add_pdn_stripe -grid sram_grid -layer M6 {*}[dict_options $strap_m6] -nets {VDD VSS}
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ---------------------------------------------------------------- M9 by region
# The M9 straps run the full height. VDD keeps them over the strip and
# VDD_TST over the tile row, each under its own bumps, while VSS keeps the
# full height and joins the ground of the two.
set tile_top  [expr {round(($strip_y0 - $strip_gap / 2) * $dbu)}]
set die_box   [$block getDieArea]
set m9        [[[$block getDataBase] getTech] findLayer M9]
set keep      [dict create VDD [list $tile_top [$die_box yMax]] VDD_TST [list [$die_box yMin] $tile_top]]

dict for {net span} $keep {
    lassign $span low high
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            set y0 [expr {max([$box yMin], $low)}]
            set y1 [expr {min([$box yMax], $high)}]
            if {$y0 == [$box yMin] && $y1 == [$box yMax]} continue
            set shape [$box getWireShapeType]
            lassign [list [$box xMin] [$box xMax]] x0 x1
            odb::dbSBox_destroy $box
            if {$y1 > $y0} {
                odb::dbSBox_create $swire $m9 $x0 $y0 $x1 $y1 $shape
            }
        }
    }

    # The grid generator gave VDD and VDD_TST one M9 pin each, against one
    # a strap for VSS, so each trimmed strap gets a pin of its own.
    set bterm [$block findBTerm $net]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
        }
    }
    puts "power: $net has [llength [$bterm getBPins]] pins on M9"
}

foreach net {VDD VDD_TST VSS} {
    check_power_grid -net $net
}

save_stage 3_power
