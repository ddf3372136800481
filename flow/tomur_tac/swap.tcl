# ---------------------------------------------------------------------------
# swap.tcl  tomur_tac scan swap, then the regions again
# ---------------------------------------------------------------------------

source flow/swap.tcl

# ---------------------------------------------------------------- regions
# The swapped flops are new instances and have left their regions.
source flow/tomur_tac/regions.tcl
hold_registers
save_stage 4_scan
