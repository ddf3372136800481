# ---------------------------------------------------------------------------
# floorplan.tcl  tac_tile core, rows, taps and north-edge pins
# ---------------------------------------------------------------------------

read_kit_views
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $sdc_file
wire_values
bar_cells

# ---------------------------------------------------------------- core
# A 2:1 core from the area of the scan netlist. The height is an even
# number of rows, so that both rails close the core, and the width keeps
# sites and M5 tracks in step.
# A grade that keeps the base's outline gives its core instead.
set cell_area   [scan_cell_area]
if {[info exists core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_area   [expr {$cell_area * (1.0 + $growth) / $target_utilization}]
    set core_height [snap [expr {sqrt($core_area / $aspect)}] 0.54]
    set core_width  [snap [expr {$core_area / $core_height}] 0.432]
}
set die_width   [expr {$core_width  + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: scan cell area %.1f um2, core %.3f x %.3f um" $cell_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R

# ---------------------------------------------------------------- pin order
proc bundle_pins {core} {
    set pins {}
    for {set k 0} {$k < 16} {incr k} {
        set bit [expr {16 * $core + $k}]
        lappend pins "ch_si\[$bit\]" "ch_so\[$bit\]"
        if {$k % 4 == 3} {
            lappend pins "ch_wrp\[[expr {4 * $core + $k / 4}]\]"
        }
    }
    return $pins
}

proc bus_pins {name width} {
    set pins {}
    for {set i 0} {$i < $width} {incr i} {
        lappend pins "$name\[$i\]"
    }
    return $pins
}

set gap_pins [concat \
    clk rst_n st_valid [bus_pins st_data 64] st_room \
    [bus_pins rec_added 4] rec_valid [bus_pins rec_data 64] rec_idle rec_pop \
    seg_select seg_capture seg_shift seg_update seg_tdi seg_tdo \
    tck seg_rst_n [bus_pins tile_id 3] \
    scan_en [bus_pins scan_in 20] [bus_pins scan_out 20]]

# ---------------------------------------------------------------- pin places
# Pins sit on M5 tracks clear of the M5 straps. The centre gap is packed at
# its own pitch, and each bundle is spread over an eighth of what is left,
# so that its channel registers spread along the edge above their core.
set track_pitch  0.048
set track_offset 0.012
set strap_width   [dict get $strap_m5 width]
set strap_pitch   [dict get $strap_m5 pitch]
set strap_offset  [dict get $strap_m5 offset]

proc track_is_free {x} {
    global core_margin strap_width strap_pitch strap_offset
    set local [expr {fmod($x - $core_margin - $strap_offset, $strap_pitch)}]
    if {$local < 0} {
        set local [expr {$local + $strap_pitch}]
    }
    set clearance [expr {$strap_width / 2 + 0.072}]
    return [expr {$local > $clearance && $local < $strap_pitch - $clearance}]
}

proc next_track {x} {
    global track_pitch track_offset
    set x [expr {$track_offset + ceil(($x - $track_offset) / $track_pitch - 1e-6) * $track_pitch}]
    while {![track_is_free $x]} {
        set x [expr {$x + $track_pitch}]
    }
    return $x
}

proc place_row {pins start pitch} {
    global pin_layer pin_length die_height
    set x [next_track $start]
    foreach pin $pins {
        place_pin -pin_name $pin -layer $pin_layer \
            -location [list $x [expr {$die_height - $pin_length / 2}]] \
            -pin_size [list 0.024 $pin_length]
        set last $x
        set x [next_track [expr {$x + $pitch}]]
    }
    return $last
}

set edge_start  [expr {$core_margin + 0.5}]
set edge_end    [expr {$core_margin + $core_width - 0.5}]
set gap_width   [expr {[llength $gap_pins] * $gap_pin_pitch * 1.1}]
set slot_width  [expr {($edge_end - $edge_start - $gap_width) / 8}]
set bundle_span [expr {$slot_width * 0.9}]
set bundle_pitch [expr {floor($bundle_span / 36 / $track_pitch) * $track_pitch}]
set gap_start   [expr {$edge_start + 4 * $slot_width}]

for {set core 0} {$core < 8} {incr core} {
    set slot_start [expr {$edge_start + $core * $slot_width + ($core >= 4 ? $gap_width : 0)}]
    set start [expr {$slot_start + ($slot_width - 35 * $bundle_pitch) / 2}]
    place_row [bundle_pins $core] $start $bundle_pitch
}
set gap_end [place_row $gap_pins [expr {$gap_start + 0.05 * $gap_width / 1.1}] $gap_pin_pitch]
puts [format "pins: bundle pitch %.3f um, gap %.2f to %.2f um" $bundle_pitch $gap_start $gap_end]

save_stage 2_floorplan
