# ---------------------------------------------------------------------------
# setup.tcl  tac_tile settings of speed grade G1250
# ---------------------------------------------------------------------------

source flow/tac_tile/setup.tcl
set base_level   tac_tile
set sdc_file     constraints/tac_tile-g1250.func.sdc

# ---------------------------------------------------------------- floorplan
# The grade keeps release 1.2's core, so the outline and the pins stay where
# the top's tile pitch and channels expect them.
set core_size          {130.896 65.340}
