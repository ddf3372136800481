# ---------------------------------------------------------------------------
# setup.tcl  tomur_tac settings of speed grade G1250
# ---------------------------------------------------------------------------

source flow/tomur_tac/setup.tcl
set base_level   tomur_tac
set sdc_file     constraints/tomur_tac-g1250.func.sdc

# ---------------------------------------------------------------- pins
# The side pins are placed where the base's floorplan put them.
set side_pins_level    tomur_tac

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

# ---------------------------------------------------------------- repair
# The repairs that load both corners read the late port budgets from the
# slow corner's mean and the early ones from the fast corner's, as sign-off
# does, so that hold buffers at the ports are priced against slow setup.
set port_references_by_corner 1
