# ---------------------------------------------------------------------------
# place.tcl  tomur_tac placement with setup repair
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- chain ends
source flow/tomur_tac/chain_ends.tcl

source flow/place.tcl

# ---------------------------------------------------------------- setup repair
# Repair may not take clock inverters for data. On a scan link they hide it
# from the chain walk of the floorplan check, which follows INV and BUF.
set_dont_use {CKINVDC*_ASAP7_75t_*}

# Slew repair leaves long chains of small buffers on the runs along the strip,
# which missed the clk period by up to 270 ps. One setup repair replaces them,
# so the clock tree starts from placed timing that meets.
repair_timing -setup -setup_margin $place_setup_margin

# ---------------------------------------------------------------- legal places
# The port buffers of the bundles that cross the SRAMs sit under their pins,
# inside the banks' halos, until they are legalized, and with the repair
# buffers near the banks they were 253 cells there in run R7, over the
# floorplan check's 1%. The stage now ends on legal places.
detailed_placement

save_stage 5_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} [stage_file 5_place v]
source flow/report.tcl
