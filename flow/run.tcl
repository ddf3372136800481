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

# A grade's level takes the stage scripts of the level that it is built
# from, unless it has one of its own.
if {[file exists flow/$level/$stage.tcl]} {
    source flow/$level/$stage.tcl
} elseif {[info exists base_level] && [file exists flow/$base_level/$stage.tcl]} {
    source flow/$base_level/$stage.tcl
} else {
    source flow/$stage.tcl
}

# ---------------------------------------------------------------- spare cells
if {$stage in {swap place cts global_route route eco fill}} {
    spare_census
}
