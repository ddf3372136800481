# ---------------------------------------------------------------------------
# synth.tcl  ASAP7 synthesis of one level at the slow corner
# ---------------------------------------------------------------------------

lassign $argv top out_dir sdc_file file_list structure
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# ---------------------------------------------------------------- libraries
# RVT comes first, so the time unit and the default flops are RVT.
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib

# ---------------------------------------------------------------- cell choice
# DFFHQx4 has no scan twin, scan flops come in by swap after the floorplan,
# and the only clock gates are those that the RTL instantiates. Sequential
# cells stay RVT, while LVT and SLVT serve the logic.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    ICG*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    DFF*_ASAP7_75t_L  DFF*_ASAP7_75t_SL
    DHL*_ASAP7_75t_L  DHL*_ASAP7_75t_SL
    DLL*_ASAP7_75t_L  DLL*_ASAP7_75t_SL
}

# ---------------------------------------------------------------- design
set sources [split [string trim [read [open $file_list]]] "\n"]
set boxes {}
if {$top ne "tac_tile"} {
    lappend boxes -blackbox tac_tile
}
read_rtl -top $top {*}$boxes {*}$sources

# Registers keep their names and values, so the equivalence check and the
# register-level checks of sign-off pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$structure eq "hierarchical"} {
    set_keep_hierarchy -all
}

# ---------------------------------------------------------------- constraints
set_thread_count [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 8}]
read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------- build
synthesize -stages $out_dir/stages

report_results                > $out_dir/results.rpt
report_cell_usage             > $out_dir/cells.rpt
report_checks -path_count 20  > $out_dir/timing.rpt
write_netlist $out_dir/netlist.v
if {$structure eq "hierarchical"} {
    write_netlist -flat -paths $out_dir/netlist_paths.v
}
