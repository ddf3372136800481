# ---------------------------------------------------------------------------
# stage_views.tcl  netlist and estimated parasitics of a stage
# ---------------------------------------------------------------------------

source flow/lib.tcl
source flow/scan.tcl
source flow/spares.tcl
source $::env(FLOW_HOOKS)
source flow/$::env(FLOW_LEVEL)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

set ::clock_tree_built 1
open_stage $::env(VIEWS_STAGE)
estimate_parasitics -global_routing -spef_file $::env(VIEWS_SPEF)
write_verilog $::env(VIEWS_NETLIST)
puts "stage_views: $::env(VIEWS_STAGE) written"
