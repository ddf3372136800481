# ---------------------------------------------------------------------------
# tools.mk  commands and options of the team's tools
# ---------------------------------------------------------------------------

THREADS ?= 8

empty :=
space := $(empty) $(empty)
comma := ,

# ---------------------------------------------------------------- synthesis
# SYNTHESIS RECORD, then the words of synth.tcl; the run fails on a
# constraint that names nothing.
SYNTHESIS           = gatesyn --run-record $(1).record tools/synth.tcl

# SYNTHESIS_REFERENCE TOP DROPPED_PORT LIBERTY FILE, then the sources
SYNTHESIS_REFERENCE = gatesyn ref --threads $(THREADS) --top $(1) $(foreach lib,$(3),--lib $(lib)) \
                      --remove-port $(2) -o $(4)

# ---------------------------------------------------------------- layout
LAYOUT              = laypnr -exit

# The layout tool's own commands, behind the procs that the flow calls.
LAYOUT_HOOKS        = tools/layout_hooks.tcl

# Messages of the layout tool on constraints that match no object.
LAYOUT_UNMATCHED    = STA-03[4-6][0-9]|STA-047[0-9]

# ---------------------------------------------------------------- simulation
SIMULATOR           = poppy sim

# Verilator's options, for the port rule breaks
SIMULATOR_VERILATE  = poppy verilate

# ---------------------------------------------------------------- equivalence
EQUIVALENCE         = eqcheck --config

# SYNTHESIS_MODULE_REFERENCE TOP LIBERTY FILE, then the sources
SYNTHESIS_MODULE_REFERENCE = gatesyn ref --threads $(THREADS) --top $(1) $(foreach lib,$(2),--lib $(lib)) -o $(3)

# module_reset_job FILE NETLIST LIBERTY: tac_reset_sync's netlist against its
# reference in every run that begins with two clk ticks of reset.
define module_reset_job
	@printf '%s\n' \
	    "input_paths: [in/reference.v, in/$(2)]" \
	    "verilog_design1_top: tac_reset_sync" \
	    "verilog_design2_top: tac_reset_sync" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(lib)'))]" \
	    "coarse_cells: true" \
	    "clock: [clk]" \
	    "mode: twoway" \
	    "reset: {rst_n_in: 0}" \
	    "reset_cycles: 2" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 600" \
	    "report_json: $(basename $(2)).json" \
	    "log_file: $(basename $(2)).log" > $(1)
endef

# equivalence_job FILE TOP CLOCKS LIBERTY: the job for a netlist against
# its reference, with scan shift held off and the synthesis stages as hints.
# The two designs sit in in/ below the job's folder.
define equivalence_job
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(2)'" \
	    "verilog_design2_top: '$(2)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(3),'$(clock)'))]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 3600" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(1)
endef

# reset_equivalence_job FILE TOP CLOCKS LIBERTY RESETS: as equivalence_job,
# for a level whose registers relate to the reference only after its resets
# (RESETS as name: 0, joined by commas), with scan and test mode held off.
define reset_equivalence_job
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(2)'" \
	    "verilog_design2_top: '$(2)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))]" \
	    "mode: reset" \
	    "reset: {$(5)}" \
	    "reset_cycles: 4" \
	    "unset_registers: chosen_after_reset" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(3),'$(clock)'))]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 3600" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(1)
endef
