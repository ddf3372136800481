# ---------------------------------------------------------------------------
# setup.tcl  tac_tile settings by stage
# ---------------------------------------------------------------------------

set design       tac_tile
set sdc_file     constraints/tac_tile.func.sdc
set abstracts    {}
set timing_views {}

# ---------------------------------------------------------------- floorplan
# The core holds the scan netlist, with room for the clock tree, repair
# buffers and taps, at the final utilization of the plan. The growth from
# the scan netlist to the routed cells is the 6.9% that release 1.1's
# routed tile showed (4,777 um2 against 4,468).
set target_utilization 0.56
set growth             0.069
set aspect             2.0
set core_margin        1.08
set tap_distance       24

# ---------------------------------------------------------------- pins
set pin_layer          M5
set pin_length         0.192
set gap_pin_pitch      0.144

# ---------------------------------------------------------------- power grid
set power_net          VDD_TST
set ground_net         VSS
set rail_width         0.018
set strap_m5           {width 0.120 spacing 0.072 pitch 3.240 offset 0.324}
set strap_m6           {width 0.288 spacing 0.096 pitch 3.240 offset 0.810}

# ---------------------------------------------------------------- routing
set signal_layers      M2-M5
set clock_layers       M4-M5

# ---------------------------------------------------------------- scan
# Chains 0 to 18 take the clk flops and chain 19 the tck flops.
set scan_chains        {clk 19 tck 1}
set scan_chain_limit   500
set scan_first_port    0
set scan_enable        scan_en
# Ports that the constraints hold by case analysis, whose nets the repairs
# must still keep within their slew limits.
set held_ports         {scan_en}

# ---------------------------------------------------------------- spare cells
# Groups of spare cells in the logic's RVT flavour, for changes in metal
# alone. The kit has no mux, so AO22 with a spare inverter on the select
# stands in. One group sits at the centre of each 19 x 16.7 um cell of the
# grid over the rows, 7 by 4, which leaves no register farther than about
# 18 um from a group.
set spare_prefix       spare_
set spare_flavour      R
set spare_mix          {INVx1 2 NAND2x1 1 NOR2x1 1 AOI21x1 1 OAI21x1 1 AO22x1 1 BUFx2 1 SDFHx1 1}
set spare_tie_low      TIELOx1
set spare_tie_high     TIEHIx1
# Inputs go to the TIELO but for these cells and pins. With all three
# inputs of an AOI21 or OAI21 on one tie, the router ran the tie through
# the small A2 pin and joined its two accesses in M1 over the pin's V0,
# eight times in the tile. On the other tie, A2 is reached once.
set spare_tied_high    {NAND2x1 AOI21x1/A2 OAI21x1/A2}
set spare_pitch        {19.0 16.7}
set spare_clock        clk
set spare_nearest_clock 1
set spare_groups       {}

# ---------------------------------------------------------------- placement
set place_density      0.62

# ---------------------------------------------------------------- clock tree
# The sign-off limit is 60 ps at the clock pins at TT. The tree is built at
# SS, where the same edges are slower, so the aim there is the limit itself.
set timing_corners     {ss ff}
set clock_wire_layer   M5
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer  BUFx12_ASAP7_75t_R
set clock_max_slew     60
# The tree builder reserves about 54 ps of skew for what legalizing and
# routing may add, more than a 25 ps limit holds, and at 25 ps it spent 69
# buffers above the 422 leaves on balance. Since the chains are stitched
# along the built tree, a neighbour's skew no longer sets the scan links'
# hold, and at 40 ps the tree took 364 buffers in place of 520, with 475
# hold buffers in place of 528 (runs A3 and B2, runs/hold_recovery.rst
# section 5).
set clock_max_skew     40

# ---------------------------------------------------------------- repair after the tree
# Hold is repaired to 9 ps beyond the constraints' uncertainty and derates.
# Sign-off read hold 1.1 to 7.4 ps below the flow's routed figure on five
# tile layouts, and the tile's registers lose 0.6 ps more in the top's flat
# timing. The global-route repair takes the same margin after the tree's
# drift, so the tree needs none of its own.
set setup_margin       10
set hold_margin        9
# The tile keeps the router's padding of ends that meet hold narrowly: its
# hold buffers stay within release 1.1's with it, and its views carry that
# hold into the top's flat timing.
set hold_repair_options {}

# The clk ports keep the 20 ps of hold that release 1.0 gave them, so that
# the tile's views ask the top's port paths for no more hold than before.
set boundary_hold_margin 20
set boundary_inputs      {ch_so[*] st_valid st_data[*] rec_pop tile_id[*]}
set boundary_outputs     {ch_si[*] ch_wrp[*] st_room rec_added[*] rec_valid rec_data[*] rec_idle}
set slew_margin        20

# ---------------------------------------------------------------- global route
# The pin edge is the densest place, so M2 and M3 keep room for pin access.
# At the 56% outline the horizontal layers overflowed under the pin gap, on
# M2 above all, while M2 was a third full over the whole tile. A reserve of
# 35% there still routed with no marker.
set route_adjustments  {M2 0.35 M3 0.30 M4 0.20 M5 0.15}
# Setup repair after the tree and on the global routes may size, swap and buffer.
set setup_repair_options {}

# ---------------------------------------------------------------- detailed route
set route_bottom_layer M1
set route_top_layer    M5
# The router joined two V1s over a cell's V0 by an M1 patch across the pin's
# stub, which the kit's deck flags (V0.M1.AUX.3) and the router's rules miss.
# Vias that enter a pin from above stay on M1, which kept the release 1.1
# tile free of such patches at three routings.
set route_via_in_pin   {M1 M1}

# ---------------------------------------------------------------- routed repair
set eco_rounds         3
set eco_setup_margin   5
set eco_hold_margin    9

# ---------------------------------------------------------------- fill
set fill_cells         {FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
                        FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
                        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
