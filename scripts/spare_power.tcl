# ---------------------------------------------------------------------------
# spare_power.tcl  power of one level's spare cells at TT
# ---------------------------------------------------------------------------
#
# The spare cells' inputs are tied, so they draw leakage and, in the spare
# flops, the power of their clock pins. The timer prices both at TT on the
# routed netlist and its parasitics, with every clock at its period and no
# input switching.
#
# usage: SPARE_NETLIST=V SPARE_SPEF=SPEF SPARE_TOP=NAME [SPARE_BLOCK=V]
#        sta -no_init -exit scripts/spare_power.tcl

proc fail {message} {
    puts "spare_power: error: $message"
    exit 1
}

foreach name {SPARE_NETLIST SPARE_SPEF SPARE_TOP FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

# ---------------------------------------------------------------- design at TT
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [concat [glob -nocomplain $lib_dir/asap7sc7p5t_*_TT_nldm_*.lib*] $lib_dir/fakeram_256x64.lib] {
    read_liberty $file
}
if {[info exists ::env(SPARE_BLOCK)]} {
    read_verilog $::env(SPARE_BLOCK)
}
read_verilog $::env(SPARE_NETLIST)
link_design $::env(SPARE_TOP)

# ---------------------------------------------------------------- clocks
foreach {port period} {clk 889 pclk 4000 tck 20000} {
    if {[llength [get_ports -quiet $port]]} {
        create_clock -name $port -period $period [get_ports $port]
    }
}
set_propagated_clock [all_clocks]
read_spef $::env(SPARE_SPEF)
set_power_activity -input -activity 0.0

# ---------------------------------------------------------------- spare cells
set cells [get_cells -quiet spare_*]
if {[llength $cells] == 0} {
    fail "no spare cells in $::env(SPARE_TOP)"
}
set total 0.0
set leakage 0.0
foreach cell $cells {
    lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leak all
    set total [expr {$total + $all}]
    set leakage [expr {$leakage + $leak}]
}
puts [format "spare_power: %s: %d spare cells, %.4f mW, of which %.4f uW leakage" \
    $::env(SPARE_TOP) [llength $cells] [expr {$total * 1e3}] [expr {$leakage * 1e6}]]
