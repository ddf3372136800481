# ---------------------------------------------------------------------------
# setup.tcl  tomur_tac settings by stage
# ---------------------------------------------------------------------------

set design       tomur_tac
set sdc_file     constraints/tomur_tac.func.sdc
set tile_views   $::env(FLOW_TILE)
set abstracts    [list $tile_views/tac_tile.lef]
set timing_views [list $tile_views/tac_tile_ss.lib]

# ---------------------------------------------------------------- floorplan
# The tiles sit in a row along the south edge with plain channels between
# them, under a spine strip tall enough for one bump row and the SRAMs.
set tile_count         8
set channel_width      6.048
set edge_margin        6.048
set south_margin       1.08
set north_margin       1.08
set strip_height       44.28
set strip_gap          1.62
set sram_orientation   R90
set sram_gap           12.0
set sram_halo          2.0
set tap_distance       24
set local_band         8.64
set local_registers    {u_spine.clamp_off_local[%d] u_spine.tile_reset_local[%d]}

# ---------------------------------------------------------------- pins
set channel_pin_layer  M5
set stream_pin_layer   M7
set side_pin_layers    {M4 M6}
set pin_length         0.192

# ---------------------------------------------------------------- power grid
set rail_width         0.018
set bump_pitch         40.0
set bump_size          16.0
set strap_m5           {width 0.120 spacing 0.072 pitch 10.80 offset 2.70}
set strap_m6           {width 0.288 spacing 0.096 pitch 3.240 offset 0.810}
set strap_m7           {width 0.544 spacing 0.320 pitch 5.400 offset 1.000}
set strap_m8           {width 1.600 spacing 3.400 pitch 10.00 offset 2.000}
set strap_m9           {width 1.600 spacing 3.400 pitch 20.00 offset 2.000}

# ---------------------------------------------------------------- routing
set signal_layers      M2-M7
set clock_layers       M4-M7

# ---------------------------------------------------------------- scan
# The top's own chains are scan bits 160 to 167: six on clk, one on pclk and
# one on tck. The asynchronous TAP and power-lost flops have no scan twin.
set scan_chains        {clk 6 pclk 1 tck 1}
set scan_first_port    160
set scan_chain_limit   500
set scan_enable        scan_en

# ---------------------------------------------------------------- placement
set place_density      0.60
