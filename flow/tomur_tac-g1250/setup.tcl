# ---------------------------------------------------------------------------
# setup.tcl  tomur_tac settings of speed grade G1250
# ---------------------------------------------------------------------------

source flow/tomur_tac/setup.tcl
set base_level   tomur_tac
set sdc_file     constraints/tomur_tac-g1250.func.sdc

# ---------------------------------------------------------------- pins
# The side pins are placed where the base's floorplan put them.
set side_pins_level    tomur_tac

# ---------------------------------------------------------------- ingress
# The ingress registers stand between the banks, in the 14 um under the
# stream ports. In GP8 and GA1 the placer pulled them up to 90 um from their
# ports toward their loads, and st_data's port buffer drove that wire,
# 57 ps at SS, with the hold cells behind it at 70 ps of slew.
set ingress_logic      {u_ingress.}
set ingress_depth      14.0
# The centre's synchronizers stand right below them: st_ready's path starts
# at the clk reset synchronizer, and from the strip's south edge its wire
# and gates missed setup by 34.9 ps at SS with the reference register that
# shares the least of its clock path (GA2).
set centre_depth       10.0

# ---------------------------------------------------------------- clock tree
# At 800 ps the trunk's latency costs every path between tile columns its
# derate, and the port paths the late arrival of their registers. The trunk
# runs on M6 and M7, whose wires have about 60% of M5's resistance, from
# stronger buffers.
set clock_trunk_layers M6-M7
set clock_trunk_buffer BUFx24_ASAP7_75t_R
# The local trees are built without the tiles' clock pins, which join the
# tree afterwards where their registers come nearest the top's mean. Every
# port budget loses the derates' 10% of the reference register's latency.
set clock_tiles_after_tree 1
# Stronger buffers in the local trees take fewer levels to reach the
# registers, and each level spared shortens the latency that the port
# budgets lose their derates on.
set clock_buffers      {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# The ingress data register's clock gate sat ahead of the four levels of its
# own tree, so its clock pin came about 140 ps before the mean arrival, and
# st_valid's path to its enable missed setup by 43.5 ps (GP8). A copy of
# the gate for each group of nine nearby registers drives them with no tree
# of its own. Each copy then takes its clock from the net of its tap's tree
# within 40 um that prices its registers best, within 30 ps of the mean at
# SS and FF, which leaves 10 ps inside the 40 ps that sign-off allows
# registers on port paths. A ps of hold at FF costs 1.7 ps of hold cells at
# SS with the cells below and sign-off's derates, and 2.4 ps with the trial's
# mix, so a ps earlier at FF is priced at 2 ps at SS.
set clock_gate_split   {u_ingress.u_data_gate.u_cell}
set clock_gate_group   9
# The copies drive their nine registers without a tree of their own, from
# SLVT gates, whose enable setup at SS is 35 to 44 ps against 59 to 69 ps
# in RVT (the kit's tables, ICGx2, ENA slews of 5 to 40 ps).
set clock_gate_cell    ICGx2_ASAP7_75t_SL
# The stream ports' registers, their port buffers and the clk reset
# synchronizer's second stage, from which st_ready's path starts, are SLVT
# cells: SDFHx1's setup at SS is 21/15 ps (rise/fall) against 36/25 in RVT,
# for 1 ps more hold at FF, and the RVT port buffer took 44.5 ps at SS for
# 17.9 at FF (GA3), a worse share than any hold cell.
set port_path_flavour  {{u_ingress.* u_clk_reset.u_stage2.* u_power_ctrl.tile_reset* u_power_ctrl.stream_on*}
                        {st_valid st_data*} SL}
# The tiles' clamp enables take the tree net nearest the mean, as in the
# base (on the shallow local trees they came 122 ps before it to 54 ps after
# it at SS, run GTS1). The registers that st_ready's path starts from aim 10
# ps before the mean, on the early side of the window, since the output's
# budget counts from the mean: in GA6 the clk reset's second stage came 25
# ps after it and st_ready missed by 22.2 ps on the flow's reading. At 20 ps
# early, the FF hold session on the global routes read st_ready 3.4 ps of
# hold and gave it four hold buffers, and the routed output then missed
# setup by 9.6 ps at SS in one corner (layout GA13).
set clock_port_registers {
    {u_spine.clamp_off_local*} 0.0
    {u_clk_reset.u_stage2.* u_power_ctrl.tile_reset* u_power_ctrl.stream_on* u_ingress.ready_q*} -10.0
}
set clock_gate_reach   40.0
set clock_gate_window  30.0
set clock_gate_price   2.0

# ---------------------------------------------------------------- repair
# Hold cells are the buffers that cost the least delay at SS for what they
# give at FF: in the kit's tables, at 10 ps of slew and 0.8 fF, the SLVT
# BUFx2, BUFx3 and BUFx4f take 1.57 to 1.61 times their FF delay at SS,
# LVT 1.66 to 1.71, RVT 1.82 to 1.89 and the HB cells 1.70 to 2.10. The
# trial's hold buffers on st_data took about 2.4 times (GP8).
set hold_cells         {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

# ---------------------------------------------------------------- port buffers
# The place stage's setup repair takes apb_pwrite's port buffer out, and
# the port then meets its two gates directly. The routed repair stage puts
# one back, of the cell that the other APB inputs have.
set eco_port_buffers   {{apb_pwrite BUFx2_ASAP7_75t_R}}

# ---------------------------------------------------------------- detailed route
# Detailed routing starts from the hold sessions on the global routes.
set route_from         7_hold
