# ---------------------------------------------------------------------------
# tomur_tac.upf  power domains of the hub and its tiles
# ---------------------------------------------------------------------------

upf_version 2.1
set_design_top tomur_tac

# ---------------------------------------------------------------- supplies
create_supply_port VDD
create_supply_port VDD_TST
create_supply_port VSS

create_supply_net  VDD
create_supply_net  VDD_TST
create_supply_net  VSS

connect_supply_net VDD     -ports VDD
connect_supply_net VDD_TST -ports VDD_TST
connect_supply_net VSS     -ports VSS

create_supply_set  SS_TOP  -function {power VDD}     -function {ground VSS}
create_supply_set  SS_TILE -function {power VDD_TST} -function {ground VSS}

# ---------------------------------------------------------------- domains
create_power_domain PD_TOP  -include_scope -supply {primary SS_TOP}
create_power_domain PD_TILE -elements {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7} \
                            -supply {primary SS_TILE}

# ---------------------------------------------------------------- power states
add_power_state SS_TOP  -state ON  {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_TILE -state ON  {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_TILE -state OFF {-supply_expr {power == `{OFF}}}

add_power_state PD_TOP  -state RUN     {-logic_expr {SS_TOP == ON}}
add_power_state PD_TILE -state RUN     {-logic_expr {SS_TILE == ON}}
add_power_state PD_TILE -state SWITCHED_OFF {-logic_expr {SS_TILE == OFF}}

# ---------------------------------------------------------------- isolation
# The clamps already stand in the RTL as tac_iso_clamp instances in PD_TOP, one
# AND gate per tile output with its pass input low while clamped. The strategy
# names them so that no tool inserts a second clamp.
set_isolation ISO_TILE -domain PD_TILE -applies_to outputs \
              -clamp_value 0 -isolation_supply SS_TOP -location parent \
              -isolation_signal clamp_pass -isolation_sense low
use_interface_cell ISO_TILE_CELLS -strategy ISO_TILE -domain PD_TILE \
              -lib_cells {AND2x2_ASAP7_75t_R}

# No kit cell switches a supply, so VDD_TST is switched by the board regulator,
# which reports it on tst_pwr_good.
