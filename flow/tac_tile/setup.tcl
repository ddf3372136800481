# ---------------------------------------------------------------------------
# setup.tcl  tac_tile settings by stage
# ---------------------------------------------------------------------------

set design       tac_tile
set sdc_file     constraints/tac_tile.func.sdc
set abstracts    {}
set timing_views {}

# ---------------------------------------------------------------- floorplan
# The core holds the scan netlist, with room for the clock tree, repair
# buffers and taps, at the final utilization of the plan.
set target_utilization 0.56
set growth             0.12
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
set strap_m5           {width 0.120 spacing 0.072 pitch 6.480 offset 0.324}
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

# ---------------------------------------------------------------- placement
set place_density      0.62
