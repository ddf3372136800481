# ---------------------------------------------------------------------------
# run.tcl  one stage of one level
# ---------------------------------------------------------------------------

set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)

source flow/lib.tcl
source flow/scan.tcl
source flow/spares.tcl
source $::env(FLOW_HOOKS)
source flow/$level/setup.tcl
set_thread_count $::env(FLOW_THREADS)

if {[file exists flow/$level/$stage.tcl]} {
    source flow/$level/$stage.tcl
} else {
    source flow/$stage.tcl
}

# ---------------------------------------------------------------- spare cells
if {$stage in {swap place cts global_route route eco fill}} {
    spare_census
}
