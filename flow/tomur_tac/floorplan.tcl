# ---------------------------------------------------------------------------
# floorplan.tcl  tomur_tac tile row, spine strip, SRAMs and pins
# ---------------------------------------------------------------------------

source flow/tomur_tac/regions.tcl
read_kit_views
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $sdc_file
wire_values
bar_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_index $found]
}

# Instances in the order of the last number in their names (u_tile0 .. u_tile7).
proc compare_index {a b} {
    regexp {(\d+)\D*$} [$a getName] -> first
    regexp {(\d+)\D*$} [$b getName] -> second
    return [expr {$first - $second}]
}

# ---------------------------------------------------------------- die
set tiles [instances_of tac_tile]
if {[llength $tiles] != $tile_count} {
    error "floorplan: found [llength $tiles] tiles, expected $tile_count"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width  [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

set channel_width [expr {$tile_pitch - $tile_width}]
lassign $channel_limits narrowest widest
if {$channel_width < $narrowest - 1e-6 || $channel_width > $widest + 1e-6} {
    error [format "floorplan: a tile %.3f um wide leaves channels of %.3f um" $tile_width $channel_width]
}
if {$south_margin + $tile_height + $strip_gap > $strip_y0 + 1e-6} {
    error [format "floorplan: a tile %.3f um tall reaches into the strip" $tile_height]
}

# The row keeps the tiles' centres, on the grid of sites and M5 tracks.
set row_width   [expr {$tile_count * $tile_width + ($tile_count - 1) * $channel_width}]
set row_x0      [snap [expr {($die_width - $row_width) / 2}] 0.432]
set strip_y1    [expr {$strip_y0 + $strip_height}]
set die_height  [expr {$strip_y1 + $north_margin}]
puts [format "floorplan: tile %.3f x %.3f um, die %.3f x %.3f um, strip from %.2f um" \
    $tile_width $tile_height $die_width $die_height $strip_y0]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $edge_margin $south_margin [expr {$die_width - $edge_margin}] $strip_y1]
source $::kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- rows
# Rows stay in the strip alone, so the channels between the tiles hold none
# and the VDD rails never meet the tiles' VDD_TST.
foreach row [$block getRows] {
    if {[um [lindex [$row getOrigin] 1]] < $strip_y0 - 1e-3} {
        odb::dbRow_destroy $row
    }
}

# ---------------------------------------------------------------- tiles
set index 0
foreach tile $tiles {
    set x [expr {$row_x0 + $index * $tile_pitch}]
    place_macro -macro_name [$tile getName] -location [list $x $south_margin] -orientation R0 -exact
    $tile setPlacementStatus FIRM
    incr index
}

# ---------------------------------------------------------------- SRAMs
# The banks stand upright either side of the ingress at the strip's centre,
# against its north edge, with their pin edges facing each other. The kit's
# bank has its pins on the west edge, so the west bank is mirrored.
set srams [instances_of fakeram_256x64]
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set centre      [expr {$die_width / 2}]
set sram_y      [snap [expr {$strip_y1 - $sram_height - $sram_halo - 0.27}] 0.27]
set sram_x      [list [expr {$centre - $sram_gap / 2 - $sram_width}] [expr {$centre + $sram_gap / 2}]]
foreach sram $srams x $sram_x orientation $sram_orientations {
    place_macro -macro_name [$sram getName] -location [list [snap $x 0.054] $sram_y] \
        -orientation $orientation
    $sram setPlacementStatus FIRM
}

# ---------------------------------------------------------------- SRAM pins on tracks
# The pins leave the banks on M4, and the router finds no way into a pin
# off its tracks, so each bank moves by less than a track pitch until its
# pins sit on M4 tracks.
proc track_shift {block layer axis value} {
    set grid [$block findTrackGrid [[[$block getDataBase] getTech] findLayer $layer]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set first [lindex $lines 0]
    set pitch [expr {[lindex $lines 1] - $first}]
    set rest  [expr {($value - $first) % $pitch}]
    return [expr {$rest > $pitch / 2 ? $pitch - $rest : -$rest}]
}

foreach sram $srams {
    set pin [[$sram findITerm $sram_clock_pin] getBBox]
    set dy  [track_shift $block M4 y [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    lassign [$sram getLocation] x y
    $sram setPlacementStatus PLACED
    $sram setLocation $x [expr {$y + $dy}]
    $sram setPlacementStatus FIRM
}

# ---------------------------------------------------------------- keep-outs
# Placement stays in the strip: the tile row with its channels and a halo
# round each SRAM are blocked, as they hold no rows.
proc dbu_of {value} {
    return [expr {round($value * $::dbu)}]
}
set core [$block getCoreArea]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [dbu_of $strip_y0]
foreach sram $srams {
    set box [$sram getBBox]
    set halo [dbu_of $sram_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ---------------------------------------------------------------- regions
# Each tile's clamp enable and reset registers drive all of its clamps and
# its reset pin, so they are held to the strip rows right above the tile.
# So are the clamps, whose inputs are tile output nets that repair may not
# buffer: pulled toward the west-edge scan ports or the spine, they left
# wires of several hundred um on the tiles' output drivers.
# The TAP, the APB slave and the pclk reset synchronizer talk to the west
# ports alone, so they sit at the strip's west end. The clk and tck reset
# synchronizers and the power-lost flop reach every tile within one clk
# period, so they sit at the centre, half the row from either end tile.
proc region_box {name x0 y0 x1 y1} {
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region [dbu_of $x0] [dbu_of $y0] [dbu_of $x1] [dbu_of $y1]
    $region setRegionType INCLUSIVE
}

foreach tile $tiles {
    regexp {(\d+)\D*$} [$tile getName] -> t
    set box [$tile getBBox]
    region_box local_$t [um [$box xMin]] $strip_y0 [um [$box xMax]] [expr {$strip_y0 + $local_band}]
}
region_box west $edge_margin $strip_y0 [expr {$edge_margin + $west_width}] $strip_y1
# A grade may hold the ingress registers between the banks, under the
# stream ports, so that the ports' wires run to them and not past them, and
# the centre's registers right below them, since st_ready's path comes from
# the clk reset synchronizer.
set centre_y0 $strip_y0
set centre_y1 [expr {$sram_y - $sram_halo}]
if {[info exists ingress_logic]} {
    region_box ingress [expr {$centre - $sram_gap / 2 + $sram_halo}] [expr {$strip_y1 - $ingress_depth}] \
        [expr {$centre + $sram_gap / 2 - $sram_halo}] $strip_y1
    if {[info exists centre_depth]} {
        set centre_y1 [expr {$strip_y1 - $ingress_depth}]
        set centre_y0 [expr {$centre_y1 - $centre_depth}]
    }
}
region_box centre [expr {$centre - $centre_width / 2}] $centre_y0 [expr {$centre + $centre_width / 2}] $centre_y1
hold_registers

# ---------------------------------------------------------------- taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# ---------------------------------------------------------------- channel pins
# Each cluster channel pin lies directly above the matching pin of its tile,
# so the bundles cross the strip straight on M5.
set pin_y [expr {$die_height - $pin_length / 2}]
foreach tile $tiles {
    regexp {(\d+)\D*$} [$tile getName] -> t
    set origin [um [lindex [$tile getOrigin] 0]]
    foreach mterm [$tile_master getMTerms] {
        if {![regexp {^(ch_si|ch_so|ch_wrp)\[(\d+)\]$} [$mterm getName] -> bus bit]} continue
        set width [expr {$bus eq "ch_wrp" ? 32 : 128}]
        set box [$mterm getBBox]
        set x [expr {$origin + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        place_pin -pin_name "$bus\[[expr {$width * $t + $bit}]\]" -layer $channel_pin_layer \
            -location [list $x $pin_y] -pin_size [list 0.024 $pin_length]
    }
}

# ---------------------------------------------------------------- stream pins
# The stream and clk enter at the north-edge centre on M7, above the bundles,
# as pins of the layer's least width: M7 takes only the widths of its table,
# and pins 64 nm wide were markers that no route could mend.
set stream_pins {clk st_valid st_ready}
for {set i 0} {$i < 64} {incr i} {
    lappend stream_pins "st_data\[$i\]"
}
set m7_pitch 0.256
set x [expr {$centre - [llength $stream_pins] * $m7_pitch / 2}]
foreach pin $stream_pins {
    set x [expr {0.016 + round(($x - 0.016) / 0.064) * 0.064}]
    place_pin -pin_name $pin -layer $stream_pin_layer -location [list $x $pin_y] -pin_size [list 0.032 $pin_length]
    set x [expr {$x + $m7_pitch}]
}

# ---------------------------------------------------------------- side pins
# APB, TAP, resets, power-good and scan enter on the strip's west edge.
set side_pins {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {[[$block findBTerm $name] getFirstPinPlacementStatus] eq "NONE"} {
        lappend side_pins $name
    }
}

# A grade keeps the base's side pins, which the pin placer would otherwise
# order by the grade's own netlist.
proc place_pins_as {pins def_file} {
    set stream [open $def_file]
    set text [read $stream]
    close $stream
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    foreach pin $pins {
        set pattern "\n\\s*- [regsub -all {[][]} $pin {\\&}] \\+ NET"
        if {![regexp -indices $pattern $text match]} {
            error "floorplan: $def_file has no pin $pin"
        }
        set entry [string range $text [lindex $match 1] [string first ";" $text [lindex $match 1]]]
        if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1] ||
            ![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $entry -> x y]} {
            error "floorplan: pin $pin of $def_file is not placed upright"
        }
        set bterm [$block findBTerm $pin]
        foreach old [$bterm getBPins] {
            odb::dbBPin_destroy $old
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $bpin setPlacementStatus PLACED
    }
}

if {[info exists side_pins_level]} {
    place_pins_as $side_pins [file join [file dirname $::env(FLOW_OUT)] $side_pins_level 2_floorplan.def]
} else {
    set_io_pin_constraint -pin_names $side_pins -region left:[expr {$strip_y0 + 1}]-[expr {$strip_y1 - 1}]
    place_pins -hor_layers $side_pin_layers -ver_layers $channel_pin_layer -min_distance 2 -min_distance_in_tracks
}

# ---------------------------------------------------------------- repair limits
# Each tile output net reaches its clamps alone. A buffer there would sit on
# VDD with its input floating while the tiles are off, which only the clamp
# may, so repair keeps off these nets.
set tile_outputs [get_pins -of_objects [get_cells -filter "ref_name == tac_tile" *] -filter "direction == output"]
set_dont_touch [get_nets -of_objects $tile_outputs]
puts "floorplan: [llength [get_nets -of_objects $tile_outputs]] tile output nets kept from repair"

# Cures against switching neighbours put some 11,000 buffers over and into
# the tiles at global route, for no limit.
skip_noise_cures

save_stage 2_floorplan
