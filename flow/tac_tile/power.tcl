# ---------------------------------------------------------------------------
# power.tcl  tac_tile VDD_TST grid with M6 supply pins
# ---------------------------------------------------------------------------

open_stage 2_floorplan

# ---------------------------------------------------------------- supplies
add_global_connection -net $power_net  -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ---------------------------------------------------------------- grid
# The M6 straps are the supply pins that the top reaches from M7.
define_pdn_grid -name tile_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile_grid -layer M5 {*}[dict_options $strap_m5]
add_pdn_stripe -grid tile_grid -layer M6 {*}[dict_options $strap_m6]
add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
add_pdn_connect -grid tile_grid -layers {M5 M6}
pdngen

check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 3_power
