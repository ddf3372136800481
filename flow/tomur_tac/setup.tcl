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
# them, under a spine strip that holds one bump row and the upright SRAMs.
# The banks stand at the strip's north edge, the west one mirrored so that
# both pin edges face the ingress. With their halos they take 46 um of the
# strip's 56.7, which leaves 10.7 um (39 rows) below them for the clamps
# and port buffers of the bundles that cross over them.
# The die, the tile pitch and the strip stay where they are for any tile
# outline up to 3.9 um narrower and 1.9 um shorter than 135.648 x 69.120 um,
# so that the bumps, grids and clock trunk never move. The channels and the
# gap under the strip take up the difference.
set tile_count         8
set tile_pitch         141.696
set die_width          1139.616
set edge_margin        6.048
set south_margin       1.08
set north_margin       1.08
set strip_y0           71.82
set strip_height       56.70
set strip_gap          1.62
set channel_limits     {6.048 10.0}
set sram_orientations  {MY R0}
set sram_gap           20.0
set sram_halo          2.0
set tap_distance       24
set local_band         8.64
set local_cells        {u_spine.clamp_off_local[%d] 1  u_spine.tile_reset_local[%d] 1  g_clamp[%d].u_clamp. 1}
set west_width         60.0
set west_logic         {u_tap. u_apb. u_pclk_reset.}
set centre_width       12.0
set centre_logic       {u_clk_reset. u_tck_reset. u_power_seq.u_lost.}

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
# Over the strip, M8 carries the banks' supply 40 um sideways from the bumps,
# so its straps there are at the layer's 2 um maximum width and as close as
# its wide-metal spacing allows.
set strap_m8_strip     {width 2.000 spacing 1.000 pitch 6.000 offset 1.000}
# Between the banks, M5 pairs stand at a quarter of the core pitch.
set gap_strap_pitch    2.700
# Over the banks, M5 straps cross their M4 rails.
set strap_sram_m5      {width 0.120 spacing 0.072 pitch 5.400 offset 1.350}
# M9 carries VDD, VDD_TST and VSS in turn, a set every 8.4 um, so that each
# 16 um bump covers at least one strap of its own rail.
set strap_m9           {width 1.600 spacing 1.200 pitch 8.400 offset 2.000}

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
# Ports that the constraints hold by case analysis, whose nets the repairs
# must still keep within their slew limits. The tiles' reset gates hang on
# test_mode, and one INVx1 there drove 84 um of wire to three tiles' gates
# at 350 ps of slew at SS (limit 320) in run TS9, which the repairs had not
# seen while test_mode was held.
set held_ports         {scan_en test_mode}
# Registers that reset and end a chain before any other, in this order: the
# tiles' clamp enables and resets, the APB decode flag and the second stages
# of the synchronizers, whose resets synthesis folds into their data gates.
set scan_end_registers {u_spine.clamp_off_local* u_spine.tile_reset_local* u_apb.decoded_q* *_sync.stage2*}

# ---------------------------------------------------------------- spare cells
# The tile's groups, on a grid of one row along the middle of the strip,
# two to each tile column. The named groups stand where placement puts
# their units (name, clock, unit, centre in um): the APB slave and the TAP
# at the west region's east edge, the drain west of the banks.
set spare_prefix       spare_
set spare_flavour      R
set spare_mix          {INVx1 2 NAND2x1 1 NOR2x1 1 AOI21x1 1 OAI21x1 1 AO22x1 1 BUFx2 1 SDFHx1 1}
set spare_tie_low      TIELOx1
set spare_tie_high     TIEHIx1
set spare_tied_high    {NAND2x1 AOI21x1/A2 OAI21x1/A2}
set spare_pitch        {70.5 56.7}
set spare_clock        clk
# The grid's flops stay on clk. Moved to tck where tile pins were nearest,
# two of them stretched tck's tree over the strip from 44 to 81 buffers.
set spare_nearest_clock 0
set spare_groups       {
    apb    pclk  u_apb.     62.0  96.0
    tap    tck   u_tap.     58.0  86.0
    drain  clk   u_drain.  506.0  90.0
}

# ---------------------------------------------------------------- placement
set place_density      0.60
set place_setup_margin 10

# ---------------------------------------------------------------- clock tree
# clk runs on a trunk of its own to one tap a tile, and each tile's clock
# pin hangs where its tap's tree allows for the tile's insertion delay,
# which the tile's timing views give.
set timing_corners     {ss ff}
set clock_wire_layer   M5
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer  BUFx12_ASAP7_75t_R
set clock_max_slew     60
set clock_max_skew     30
set sram_clock_pin     clk
set clock_trunk_buffer BUFx16f_ASAP7_75t_R
set clock_trunk_reach  140.0
set clock_trunk_height 1.08
set clock_tile_reach   40.0
# The tiles' clamp enables drive the channel outputs' clamps, so they are
# registers on port paths, which sign-off holds within 5% of the period of
# the mean. Left on their local leaves, tile 5's came 62.0 ps after it at SS
# (layout E19, run TS15), so each takes the tree net that brings it nearest
# the mean at SS and FF. Within 40 um the end columns' registers found no
# net later than 109 ps before the mean at SS (grade layout GA4), so they
# look up to 120 um away.
set clock_port_registers {{u_spine.clamp_off_local*} 0.0}
set clock_register_reach 120.0
# A far leaf's wire slows every pin on it: tile 7's clamp enable, moved to
# the next column's leaf, read 60.7 ps at TT against sign-off's 60 (grade
# run GTS2). A net whose sinks would see more than 50 ps at SS in the
# placement's estimate is passed by, which leaves room for the routed wire.
set clock_register_slew  50.0
# The end columns' clamp enables then find no net within 40 ps of the mean
# (tile 7's nearest leaf came 93 ps early at SS and 52 at FF in the grade),
# so a register more than 25 ps from its aim takes up to four BUFx4 of its
# own.
set clock_register_chain {25.0 BUFx4_ASAP7_75t_R 4}

# ---------------------------------------------------------------- repair after the tree
# The ports and tile pins put thousands of ends within 15 ps of hold, so the
# margin before routing is small, and the routed repair on extracted wires
# keeps its own.
set setup_margin       10
set hold_margin        5
# Hold repair cures the ends that miss the margin and pads no others. The
# router also pads ends that meet hold narrowly, against coupling and
# variation that the sign-off does not time beyond its derates and the 8 ps
# of uncertainty, and at the top's 2,000 port ends that padding took 1,600
# to 4,000 buffers from one placement to the next.
set hold_repair_options {-hold_missed_only}
# The repairs that load both corners read the late port budgets from the
# slow corner's mean and the early ones from the fast corner's, as sign-off
# does, so that hold buffers at the ports are priced against slow setup. On
# one reference for both, tdi's paths met the routed repair's margin in the
# flow and missed FF hold by 8.3 ps at sign-off (layout E18, run TS14).
set port_references_by_corner 1
set slew_margin        20

# ---------------------------------------------------------------- global route
# The bundles cross the strip on M5, so it keeps the most of its room.
set route_adjustments  {M2 0.30 M3 0.20 M4 0.15 M5 0.10 M6 0.10 M7 0.10}
# Setup repair after the tree and on the global routes sizes and swaps cells
# but adds no buffers: release 1.0 closed 161 ps at global route by sizing
# alone, while run C3 inserted 540 buffers there on the strip's long runs and
# removed 177. Sizing alone after the tree too took the repair buffers from
# 5,268 to 5,117 (run B3). The routed repair keeps its buffering
# (runs/hold_recovery.rst section 5).
set setup_repair_options {-skip_buffering}

# ---------------------------------------------------------------- detailed route
set route_bottom_layer M1
set route_top_layer    M7
# The router joined two V1s over a cell's V0 by an M1 patch across the pin's
# stub, which the kit's deck flags (V0.M1.AUX.3) and the router's rules miss.
# Vias that enter a pin from above stay on M1, which kept the release 1.1
# tile free of such patches at three routings.
set route_via_in_pin   {M1 M1}

# ---------------------------------------------------------------- routed repair
# The repair's working parasitics read a ch_si output 11 ps better than the
# extraction that follows, so setup keeps a wider margin here. Sign-off
# found the top's hold 2.5 to 3.2 ps above the repair's routed figure on
# layouts E6 to E8, but 2.5 ps below it on E10 and 3.8 ps below it once the
# narrowly met ends were no longer padded (+5.6 against +1.8 ps). With only
# missed ends cured, thousands of ends sit just above the margin, and the
# worst of them read 9 ps below the repair's figure at FF on layout E13
# (u_spine.g_half[1].record_q[8] to u_log.write_data[8], -0.1 against
# +8.9 ps, run Q2) and 11 ps below on E14 (st_data[29] to the ingress flop,
# -2.8 against +8.5 ps, run Q3), so hold keeps 14 ps on routed wires.
set eco_rounds         3
set eco_setup_margin   15
set eco_hold_margin    14

# ---------------------------------------------------------------- fill
set fill_cells         {FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
                        FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
                        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
