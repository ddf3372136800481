# ---------------------------------------------------------------------------
# fill.tcl  filler cells and the final database
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
open_stage 9_eco $timing_corners

# ---------------------------------------------------------------- V0s under routed M1
source flow/v0_mend.tcl
set report_dir $::env(FLOW_OUT)/reports/final
file mkdir $report_dir
mend_buried_v0 [stage_file cell_v0 txt] $report_dir/v0_mend_drc.rpt

# ---------------------------------------------------------------- fill
# Fillers close every row, so that wells and implants run unbroken between
# the taps, which stay where the floorplan put them.
filler_placement $fill_cells
global_connect
check_placement

# ---------------------------------------------------------------- final views
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] [stage_file final v]

# ---------------------------------------------------------------- extracted timing
set rules $::kit_dir/rcx_patterns.rules
extract_for_timing $rules
write_spef [stage_file final spef]
set report_stage final
source flow/report.tcl
