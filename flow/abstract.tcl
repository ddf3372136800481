# ---------------------------------------------------------------------------
# abstract.tcl  LEF abstract of a routed block
# ---------------------------------------------------------------------------

open_stage final

# Signal pins stay on the north edge on M5, and the M6 straps are the
# supply pins that the top reaches from M7.
write_abstract_lef -bloat_occupied_layers [stage_file $design lef]
