# ---------------------------------------------------------------------------
# abstract.tcl  LEF and slow-corner timing view of a placed block
# ---------------------------------------------------------------------------

open_stage 5_place
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers [stage_file $design lef]
write_timing_model -library_name ${design}_ss -cell_name $design [stage_file ${design}_ss lib]
