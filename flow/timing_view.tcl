# ---------------------------------------------------------------------------
# timing_view.tcl  Liberty view of a routed block at one corner
# ---------------------------------------------------------------------------

# The view is written with one corner loaded and without the port driver,
# which the top replaces by its own cells.
set corner $::env(FLOW_CORNER)
set ::clock_tree_built 1
set ::timing_view 1
open_stage final $corner

set rules $::kit_dir/rcx_patterns.rules
extract_for_timing $rules
write_timing_model -library_name ${design}_$corner -cell_name $design [stage_file ${design}_$corner lib]
