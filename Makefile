# ---------------------------------------------------------------------------
# Makefile  synthesis and layout of tac_tile and tomur_tac
# ---------------------------------------------------------------------------

include tools/tools.mk

BUILD    ?= build/flow
RTL      ?= $(sort $(wildcard rtl/*.sv))
OPENROAD ?= openroad
KLAYOUT  ?= klayout
PYTHON   ?= python3

# Jobs of each sign-off run, beside the threads of each synthesis and layout
# run (THREADS, in tools/tools.mk). Both are pinned, since runs repeat exactly
# only at a fixed count, and either may be given on the command line or in
# the environment. The recipes that $(call) writes read them only when they
# run, so no later definition can leave them empty.
SIGNOFF_CORES ?= 8

TILE := $(BUILD)/tac_tile
TOP  := $(BUILD)/tomur_tac

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS    := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                   $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
               $(KIT_LIB_DIR)/fakeram_256x64.lib
KIT_GDS     := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

FLOW_SCRIPTS := flow/lib.tcl flow/run.tcl flow/scan.tcl scripts/scan_order.py flow/spares.tcl flow/report.tcl $(LAYOUT_HOOKS)

.PHONY: all synth-tile place-tile route-tile layout-tile abstract-tile signoff-tile \
        tac_tile-layout tomur_tac-layout signoff-tac_tile signoff-tomur_tac synth-top place-top ci-flow equivalence-tile \
        check-floorplan cell-counts clean FORCE
.DELETE_ON_ERROR:

all: place-tile place-top

# ---------------------------------------------------------------- content stamps
# A stage depends on the stamp of its inputs, and a stamp is rewritten only
# when the contents it lists change, so new dates alone redo nothing.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/sources.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------- stages of a level
# level NAME FOLDER SETTINGS ABSTRACTS BLOCK_GDS: synthesis, floorplan, power
# grid, scan swap, placement, clock tree, global and detailed routing,
# routed repair and fill, each leaving a database and a DEF, then the GDS,
# pictures and the block's own views. A speed grade's level is named after
# its design, as tac_tile-g1250, and may read its own sources
# (SOURCES_NAME, the list first) and tile views (TILE_FOR_NAME).
design_of = $(firstword $(subst -, ,$(1)))
sources_of = $(or $(SOURCES_$(1)),$(BUILD)/sources.f $(RTL))
tile_for = $(or $(TILE_FOR_$(1)),$(TILE))

define level
$(2)/synth.sha: $(call sources_of,$(1)) constraints/$(1).func.sdc tools/synth.tcl FORCE
	$$(stamp)
$(2)/synth/netlist.v: $(2)/synth.sha
	@mkdir -p $(2)/synth $(2)/logs
	FLOW_THREADS=$$(THREADS) $$(call SYNTHESIS,$(2)/synth/run) $(call design_of,$(1)) $(2)/synth constraints/$(1).func.sdc \
	    $(firstword $(call sources_of,$(1))) > $(2)/logs/synth.log 2>&1 || { tail -20 $(2)/logs/synth.log; exit 1; }

$(2)/2_floorplan.sha: $(2)/synth/netlist.v $(wildcard flow/$(1)/floorplan.tcl) $(3) FORCE
	$$(stamp)
$(2)/2_floorplan.odb: $(2)/2_floorplan.sha
	$$(call run_stage,$(1),floorplan)

$(2)/3_power.sha: $(2)/2_floorplan.odb $(wildcard flow/$(1)/power.tcl) $(3) FORCE
	$$(stamp)
$(2)/3_power.odb: $(2)/3_power.sha
	$$(call run_stage,$(1),power)

$(2)/4_scan.sha: $(2)/3_power.odb flow/swap.tcl $(3) FORCE
	$$(stamp)
$(2)/4_scan.odb: $(2)/4_scan.sha
	$$(call run_stage,$(1),swap)

$(2)/5_place.sha: $(2)/4_scan.odb flow/place.tcl $(3) FORCE
	$$(stamp)
$(2)/5_place.odb: $(2)/5_place.sha
	$$(call run_stage,$(1),place)

$(2)/6_cts.sha: $(2)/5_place.odb flow/cts.tcl $(3) FORCE
	$$(stamp)
$(2)/6_cts.odb: $(2)/6_cts.sha
	$$(call run_stage,$(1),cts)

$(2)/7_groute.sha: $(2)/6_cts.odb flow/global_route.tcl $(3) FORCE
	$$(stamp)
$(2)/7_groute.odb: $(2)/7_groute.sha
	$$(call run_stage,$(1),global_route)

$(2)/8_route.sha: $(2)/7_groute.odb flow/route.tcl $(3) FORCE
	$$(stamp)
$(2)/8_route.odb: $(2)/8_route.sha
	$$(call run_stage,$(1),route)

$(2)/9_eco.sha: $(2)/8_route.odb flow/eco.tcl flow/port_buffers.tcl $(3) FORCE
	$$(stamp)
$(2)/9_eco.odb: $(2)/9_eco.sha
	$$(call run_stage,$(1),eco)

$(2)/cell_v0.txt: scripts/cell_v0.py $(KIT_GDS)
	@mkdir -p $(2)/logs
	$(PYTHON) scripts/cell_v0.py $$@ $(KIT_GDS) > $(2)/logs/cell_v0.log 2>&1 || { tail -20 $(2)/logs/cell_v0.log; exit 1; }

$(2)/final.sha: $(2)/9_eco.odb flow/fill.tcl flow/v0_mend.tcl $(2)/cell_v0.txt $(3) FORCE
	$$(stamp)
$(2)/final.odb: $(2)/final.sha
	$$(call run_stage,$(1),fill)

# Files that a stage writes beside its database, which other levels read.
$(2)/2_floorplan.def: $(2)/2_floorplan.odb ;
$(2)/5_place.def $(2)/5_place.v: $(2)/5_place.odb ;
$(2)/final.def $(2)/final.v $(2)/final.spef: $(2)/final.odb ;

$(2)/gds.sha: $(2)/final.odb flow/merge_gds.py $(5) FORCE
	$$(stamp)
$(2)/final.gds: $(2)/gds.sha
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(2)/final.def -rd output=$$@ \
	    -rd blocks="$(4)" -rd block_gds="$(5)" > $(2)/logs/gds.log 2>&1 || { tail -20 $(2)/logs/gds.log; exit 1; }

$(2)/picture.sha: $(2)/5_place.odb flow/picture.tcl FORCE
	$$(stamp)
$(2)/$(1).png: $(2)/picture.sha
	FLOW_DEF=$(2)/5_place.def FLOW_IMAGE=$$@ FLOW_ABSTRACTS="$(4)" QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(2)/logs/picture.log 2>&1

$(2)/final_picture.sha: $(2)/final.odb flow/picture.tcl FORCE
	$$(stamp)
$(2)/$(1)_final.png: $(2)/final_picture.sha
	FLOW_DEF=$(2)/final.def FLOW_IMAGE=$$@ FLOW_ABSTRACTS="$(4)" QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(2)/logs/final_picture.log 2>&1

# Abstract and timing views of the routed block, each in a session of its
# own, so that no corner's clock-to-output leaks into another's view.
$(2)/abstract.sha: $(2)/final.odb flow/abstract.tcl $(3) FORCE
	$$(stamp)
$(2)/$(call design_of,$(1)).lef: $(2)/abstract.sha
	$$(call run_stage,$(1),abstract)

$(2)/views.sha: $(2)/final.odb flow/timing_view.tcl $(3) FORCE
	$$(stamp)
$(foreach corner,ss tt ff,$(2)/$(call design_of,$(1))_$(corner).lib) &: $(2)/views.sha
	$$(call run_stage,$(1),timing_view,ss)
	$$(call run_stage,$(1),timing_view,tt)
	$$(call run_stage,$(1),timing_view,ff)

$(1)-layout: $(2)/final.gds $(2)/$(1)_final.png $(2)/$(call design_of,$(1)).lef \
             $(foreach corner,ss tt ff,$(2)/$(call design_of,$(1))_$(corner).lib)

# One whole sign-off run of the level, which empties its own report folder.
# SIGNOFF_FLAGS = --record writes the run's figures into runs/signoff.csv.
signoff-$(1): $(1)-layout
	signoff run signoff/$(1).toml -j $$(SIGNOFF_CORES) $$(SIGNOFF_FLAGS)
endef

# run_stage LEVEL STAGE [CORNER]
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_OUT=$(BUILD)/$(1) FLOW_TILE=$(call tile_for,$(1)) FLOW_THREADS=$(THREADS) \
	FLOW_NETLIST=$(BUILD)/$(1)/synth/netlist.v FLOW_CORNER=$(3) FLOW_HOOKS=$(LAYOUT_HOOKS) \
	$(LAYOUT) flow/run.tcl > $(BUILD)/$(1)/logs/$(2)$(if $(3),_$(3)).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/$(2)$(if $(3),_$(3)).log; exit 1; }
endef

# run_stage_at LEVEL FOLDER STAGE [CORNER]: a stage of a level whose
# databases lie in another folder, such as a revision's.
define run_stage_at
	@mkdir -p $(2)/logs
	FLOW_LEVEL=$(1) FLOW_STAGE=$(3) FLOW_OUT=$(2) FLOW_TILE=$(TILE) FLOW_THREADS=$(THREADS) \
	FLOW_NETLIST=$(2)/final.v FLOW_CORNER=$(4) FLOW_HOOKS=$(LAYOUT_HOOKS) \
	$(LAYOUT) flow/run.tcl > $(2)/logs/$(3)$(if $(4),_$(4)).log 2>&1 \
	    || { tail -20 $(2)/logs/$(3)$(if $(4),_$(4)).log; exit 1; }
endef

TILE_COMMON := flow/tac_tile/setup.tcl constraints/tac_tile.func.sdc $(FLOW_SCRIPTS)
TOP_COMMON  := flow/tomur_tac/setup.tcl constraints/tomur_tac.func.sdc $(FLOW_SCRIPTS) \
               $(TILE)/tac_tile.lef $(TILE)/tac_tile_ss.lib $(TILE)/tac_tile_tt.lib $(TILE)/tac_tile_ff.lib

$(eval $(call level,tac_tile,$(TILE),$(TILE_COMMON),))
$(eval $(call level,tomur_tac,$(TOP),$(TOP_COMMON),$(TILE)/tac_tile.lef,$(TILE)/final.gds))

# ---------------------------------------------------------------- tile
synth-tile: $(TILE)/synth/netlist.v
place-tile: $(TILE)/5_place.odb $(TILE)/tac_tile.png
route-tile: $(TILE)/final.odb
layout-tile: tac_tile-layout
abstract-tile: $(TILE)/tac_tile.lef $(TILE)/tac_tile_ss.lib $(TILE)/tac_tile_tt.lib $(TILE)/tac_tile_ff.lib
signoff-tile: signoff-tac_tile

# The flow through placement of the tile, held to its constraints, macros
# and supplies. A constraint that names nothing fails it too.
ci-flow: $(TILE)/check.txt

$(TILE)/check.sha: $(TILE)/5_place.odb flow/check.tcl $(TILE_COMMON) FORCE
	$(stamp)
$(TILE)/check.txt: $(TILE)/check.sha
	$(call run_stage,tac_tile,check)
	@if grep -E -q '$(LAYOUT_UNMATCHED)' $(TILE)/logs/place.log $(TILE)/logs/check.log; then \
	    grep -E '$(LAYOUT_UNMATCHED)' $(TILE)/logs/place.log $(TILE)/logs/check.log; \
	    echo "ci-flow: constraints name objects that do not exist"; exit 1; fi
	@cp $(TILE)/checks.txt $@

# The placed tile netlist against the RTL, with scan shift held off. The
# scan outputs, which the RTL ties low, leave both designs. The check runs
# in the real build folder, with its inputs one folder below.
EQUIVALENCE_DIR = $(TILE)/equivalence

equivalence-tile: $(EQUIVALENCE_DIR)/passed

$(EQUIVALENCE_DIR)/reference.sha: $(BUILD)/sources.f $(RTL) FORCE
	$(stamp)
$(EQUIVALENCE_DIR)/in/reference.v: $(EQUIVALENCE_DIR)/reference.sha
	@mkdir -p $(@D)
	$(call SYNTHESIS_REFERENCE,tac_tile,scan_out,$(KIT_LIBS),$@) $(RTL) > $(TILE)/logs/reference.log 2>&1 \
	    || { tail -20 $(TILE)/logs/reference.log; exit 1; }

$(EQUIVALENCE_DIR)/netlist.sha: $(TILE)/5_place.odb scripts/drop_port.py FORCE
	$(stamp)
$(EQUIVALENCE_DIR)/in/netlist.v: $(EQUIVALENCE_DIR)/netlist.sha
	@mkdir -p $(@D)
	$(PYTHON) scripts/drop_port.py scan_out < $(TILE)/5_place.v > $@
	rm -rf $(@D)/stages && cp -r $(TILE)/synth/stages $(@D)/stages

$(EQUIVALENCE_DIR)/job.sha: $(EQUIVALENCE_DIR)/in/reference.v $(EQUIVALENCE_DIR)/in/netlist.v tools/tools.mk FORCE
	$(stamp)
$(EQUIVALENCE_DIR)/passed: $(EQUIVALENCE_DIR)/job.sha
	$(call equivalence_job,$(EQUIVALENCE_DIR)/job.yaml,tac_tile,clk tck,$(KIT_LIBS))
	cd $(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }
	@touch $@

# The tck reset synchronizer with its functional AND held open, which the
# mutant check of the top cannot decide, proved equal to the design in every
# run that begins with a reset. The test AND held open instead is a control
# change that the proof has to find.
BYPASS_DIR = $(CHECKS)/bypass_proof
BYPASS_RTL = rtl/tac_reset_sync.sv rtl/tac_async_flop.sv rtl/tac_test_select.sv

.PHONY: bypass-proof
bypass-proof:
	@rm -rf $(BYPASS_DIR) && mkdir -p $(BYPASS_DIR)/in
	$(call SYNTHESIS_MODULE_REFERENCE,tac_reset_sync,$(KIT_LIBS),$(BYPASS_DIR)/in/reference.v) $(BYPASS_RTL) \
	    > $(BYPASS_DIR)/reference.run 2>&1 || { tail -20 $(BYPASS_DIR)/reference.run; exit 1; }
	cp tests/cases/bypass_proof/held_open.v tests/cases/bypass_proof/control.v $(BYPASS_DIR)/in/
	$(call module_reset_job,$(BYPASS_DIR)/held_open.yaml,held_open.v,$(KIT_LIBS))
	$(call module_reset_job,$(BYPASS_DIR)/control.yaml,control.v,$(KIT_LIBS))
	cd "$$(realpath $(BYPASS_DIR))" && $(EQUIVALENCE) held_open.yaml > held_open.run 2>&1 \
	    || { tail -5 $(BYPASS_DIR)/held_open.run; echo "bypass-proof: the held term is not proved equal"; exit 1; }
	cd "$$(realpath $(BYPASS_DIR))" && { $(EQUIVALENCE) control.yaml > control.run 2>&1; test $$? -eq 1; } \
	    || { tail -5 $(BYPASS_DIR)/control.run; echo "bypass-proof: the control change is not found"; exit 1; }
	@echo "bypass-proof: the held term is equal after reset, the control change differs"

# Cells of each unit of both levels, from a synthesis that keeps every
# module, and the placed cells of both final layouts by kind, with the hub's
# sum. The placed counts read the final databases as they stand and do not
# rebuild them, so a missing database fails the target.
cell-counts: $(TILE)/counts/cells.rpt $(TOP)/counts/cells.rpt $(TILE)/counts/placed.txt $(TOP)/counts/placed.txt
	@awk 'FNR == 1 { file++ } \
	      NF == 2 && file == 1 { tile[$$1] = $$2; kinds[++rows] = $$1 } \
	      NF == 2 && file == 2 { top[$$1] = $$2 } \
	      file == 2 && $$1 == "macro" && $$3 == "tac_tile" { copies = $$2 } \
	      END { if (copies == 0 || rows == 0) { print "cell-counts: no tiles in the top or no tile counts" > "/dev/stderr"; exit 1 } \
	            printf "%-14s %9s %9s %9s\n", "kind", "tile", "top", "hub"; \
	            for (i = 1; i <= rows; i++) { k = kinds[i]; \
	                printf "%-14s %9d %9d %9d\n", k, tile[k], top[k], copies * tile[k] + top[k] } }' \
	    $(TILE)/counts/placed.txt $(TOP)/counts/placed.txt > $(TOP)/counts/hub.txt
	@cat $(TOP)/counts/hub.txt

# The top's constraints name some cells by their flat paths, which a run that
# keeps the modules does not have. That run ends as not checked (status 2),
# and its netlist is still counted, since the flat run holds the constraints.
$(BUILD)/%/counts/cells.rpt: $(BUILD)/%/synth.sha
	@mkdir -p $(@D) $(BUILD)/$*/logs
	@rm -f $(@D)/netlist_paths.v
	FLOW_THREADS=$(THREADS) $(call SYNTHESIS,$(@D)/run) $* $(@D) constraints/$*.func.sdc $(BUILD)/sources.f \
	    hierarchical > $(BUILD)/$*/logs/counts.log 2>&1; status=$$?; \
	if [ $$status -eq 2 ] && [ -s $(@D)/netlist_paths.v ]; then \
	    echo "cell-counts: $* counted with constraints left unchecked, see $(BUILD)/$*/logs/counts.log"; \
	elif [ $$status -ne 0 ]; then tail -20 $(BUILD)/$*/logs/counts.log; exit 1; fi
	@grep ' ($$' $(@D)/netlist_paths.v | tr -d '\\' \
	    | awk '$$1 ~ /_ASAP7_75t_/ { n = split($$2, part, "."); unit = n > 1 ? part[1] : "level"; \
	             sub(/\[[0-9]+\]$$/, "[*]", unit); count[unit]++; total++ } \
	           END { for (unit in count) printf "%-20s %7d\n", unit, count[unit]; printf "%-20s %7d\n", "total", total }' \
	    | sort -k2 -rn | tee $(@D)/units.txt

$(BUILD)/%/counts/placed.txt: scripts/cell_counts.tcl FORCE
	@mkdir -p $(@D) $(BUILD)/$*/logs
	COUNT_DB=$(BUILD)/$*/final.odb COUNT_TABLE=$@ $(LAYOUT) scripts/cell_counts.tcl > $(BUILD)/$*/logs/cell_counts.log 2>&1 \
	    || { grep '^cell_counts' $(BUILD)/$*/logs/cell_counts.log || tail -20 $(BUILD)/$*/logs/cell_counts.log; exit 1; }

# ---------------------------------------------------------------- top
synth-top: $(TOP)/synth/netlist.v
place-top: $(TOP)/5_place.odb $(TOP)/tomur_tac.png

# The top has stage scripts of its own. Its placement runs the shared one,
# then repairs setup. Its clock tree stage replaces the shared one with the
# clk trunk.
$(TOP)/2_floorplan.sha: flow/tomur_tac/regions.tcl
$(TOP)/5_place.sha: flow/tomur_tac/place.tcl flow/tomur_tac/chain_ends.tcl
$(TOP)/6_cts.sha: flow/tomur_tac/cts.tcl flow/tomur_tac/chain_ends.tcl flow/gate_split.tcl

# The sign-off feed points lie on the M9 straps under each bump: after a
# change of the power grid, this writes them into the top's configuration.
.PHONY: top-bumps
top-bumps: $(TOP)/3_power.odb flow/tomur_tac/bumps.tcl
	FLOW_OUT=$(TOP) FLOW_TILE=$(TILE) $(LAYOUT) flow/tomur_tac/bumps.tcl > $(TOP)/logs/bumps.log 2>&1 \
	    || { tail -20 $(TOP)/logs/bumps.log; exit 1; }
	@grep '^bumps:' $(TOP)/logs/bumps.log

# The die follows the tile's size, so sign-off never starts on old points.
signoff-tomur_tac: top-bumps

# ---------------------------------------------------------------- revision 1 of the top
# Revision 1 changes release 1.2's routed top in metal alone. Its patches
# apply to a copy of the design, which synthesis, the bench and the checks
# of the revision read. The stage resolves the change onto spare cells,
# routes the touched nets again and ends with its census.
REV         := $(BUILD)/tomur_tac-r1
REV_TREE    := $(REV)/tree
REV_PATCHES := eco/r1/model.patch eco/r1/bench.patch eco/r1/rtl.patch eco/r1/checks.patch
REV_RTL     := $(addprefix $(REV_TREE)/,$(RTL))
REV_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tests/*.sv)) design.json
REV_TILE_LIB = $(TILE)/tac_tile_ss.lib

.PHONY: eco revision-tree equivalence-r1 signoff-tomur_tac-r1 tomur_tac-r1-layout r1-bench-breaks

$(REV)/tree.sha: $(REV_PATCHES) $(REV_SOURCES) scripts/revision_tree.py FORCE
	$(stamp)
$(REV_TREE)/design.json: $(REV)/tree.sha
	$(PYTHON) scripts/revision_tree.py --out $(REV_TREE) $(REV_PATCHES) > $(REV)/tree.log 2>&1 \
	    || { cat $(REV)/tree.log; exit 1; }
	@cat $(REV)/tree.log

revision-tree: $(REV_TREE)/design.json

$(REV)/sources.f: $(REV_TREE)/design.json
	@printf '%s\n' $(REV_RTL) > $@

# The copies of the RTL are stamped too, since a changed patch can leave
# the tree's design file as it was.
$(REV_RTL): $(REV_TREE)/design.json ;

$(REV)/synth.sha: $(REV)/sources.f $(REV_TREE)/design.json $(REV_RTL) constraints/tomur_tac.func.sdc tools/synth.tcl FORCE
	$(stamp)
$(REV)/synth/netlist.v: $(REV)/synth.sha
	@mkdir -p $(REV)/synth $(REV)/logs
	FLOW_THREADS=$(THREADS) $(call SYNTHESIS,$(REV)/synth/run) tomur_tac $(REV)/synth constraints/tomur_tac.func.sdc $(REV)/sources.f \
	    > $(REV)/logs/synth.log 2>&1 || { tail -20 $(REV)/logs/synth.log; exit 1; }

ECO_PLAN_INPUTS := --plan eco/r1/plan.json --changed $(REV)/synth/netlist.v --tile-liberty $(REV_TILE_LIB)

$(REV)/plan.sha: eco/r1/plan.json $(REV)/synth/netlist.v $(TOP)/final.v $(TOP)/final.def $(REV_TILE_LIB) \
                 scripts/eco_plan.py scripts/netlist_logic.py FORCE
	$(stamp)
$(REV)/plan.tcl: $(REV)/plan.sha
	$(PYTHON) scripts/eco_plan.py resolve $(ECO_PLAN_INPUTS) --frozen $(TOP)/final.v --frozen-def $(TOP)/final.def \
	    --output $@ > $(REV)/logs/plan.log 2>&1 || { cat $(REV)/logs/plan.log; exit 1; }
	@cat $(REV)/logs/plan.log

$(REV)/final.sha: $(TOP)/final.odb $(TOP)/cell_v0.txt $(REV)/plan.tcl flow/metal_eco.tcl flow/v0_mend.tcl $(TOP_COMMON) FORCE
	$(stamp)
$(REV)/final.odb: $(REV)/final.sha
	@mkdir -p $(REV)/logs
	FLOW_LEVEL=tomur_tac FLOW_OUT=$(REV) FLOW_TILE=$(TILE) FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(LAYOUT_HOOKS) \
	ECO_BASE=$(TOP)/final.odb ECO_PLAN=$(REV)/plan.tcl ECO_NAME=eco_r1 ECO_CELL_V0=$(TOP)/cell_v0.txt \
	    $(LAYOUT) flow/metal_eco.tcl > $(REV)/logs/eco.log 2>&1 || { tail -20 $(REV)/logs/eco.log; exit 1; }
	@grep -E '^eco: (census|spare|[0-9])' $(REV)/logs/eco.log

# The routed netlist against the changed design on random patterns, before
# the proof.
$(REV)/verified: $(REV)/final.odb
	$(PYTHON) scripts/eco_plan.py verify $(ECO_PLAN_INPUTS) --result $(REV)/final.v > $(REV)/logs/verify.log 2>&1 \
	    || { cat $(REV)/logs/verify.log; exit 1; }
	@cat $(REV)/logs/verify.log
	@touch $@

# Rerouted nets, the spares' reach and the layers that the change
# touches, which are the masks of a metal respin. A moved cell fails it.
$(REV)/changes.txt: $(REV)/final.odb scripts/def_changes.py
	$(PYTHON) scripts/def_changes.py $(TOP)/final.def $(REV)/final.def \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef > $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@ && cat $@

$(REV)/gds.sha: $(REV)/final.odb flow/merge_gds.py $(TILE)/final.gds FORCE
	$(stamp)
$(REV)/final.gds: $(REV)/gds.sha
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(REV)/final.def -rd output=$@ \
	    -rd blocks="$(TILE)/tac_tile.lef" -rd block_gds="$(TILE)/final.gds" > $(REV)/logs/gds.log 2>&1 \
	    || { tail -20 $(REV)/logs/gds.log; exit 1; }

$(REV)/final_picture.sha: $(REV)/final.odb flow/picture.tcl FORCE
	$(stamp)
$(REV)/tomur_tac-r1_final.png: $(REV)/final_picture.sha
	FLOW_DEF=$(REV)/final.def FLOW_IMAGE=$@ FLOW_ABSTRACTS="$(TILE)/tac_tile.lef" QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(REV)/logs/final_picture.log 2>&1

# The change's new wires in red over the region's cells and other wires.
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(KIT_LEF_DIR)/fakeram_256x64.lef $(abspath $(TILE)/tac_tile.lef)

$(REV)/eco_picture.sha: $(REV)/final.odb flow/eco_picture.py FORCE
	$(stamp)
$(REV)/eco_region.png: $(REV)/eco_picture.sha
	$(KLAYOUT) -zz -r flow/eco_picture.py -rd def_file=$(REV)/final.def -rd lefs="$(PICTURE_LEFS)" \
	    -rd prefix=eco_r1_ -rd output=$@ > $(REV)/logs/eco_picture.log 2>&1 || { tail -20 $(REV)/logs/eco_picture.log; exit 1; }

$(REV)/abstract.sha: $(REV)/final.odb flow/abstract.tcl $(TOP_COMMON) FORCE
	$(stamp)
$(REV)/tomur_tac.lef: $(REV)/abstract.sha
	$(call run_stage_at,tomur_tac,$(REV),abstract)

$(REV)/views.sha: $(REV)/final.odb flow/timing_view.tcl $(TOP_COMMON) FORCE
	$(stamp)
$(REV)/tomur_tac_ss.lib $(REV)/tomur_tac_tt.lib $(REV)/tomur_tac_ff.lib &: $(REV)/views.sha
	$(call run_stage_at,tomur_tac,$(REV),timing_view,ss)
	$(call run_stage_at,tomur_tac,$(REV),timing_view,tt)
	$(call run_stage_at,tomur_tac,$(REV),timing_view,ff)

eco: $(REV)/final.gds $(REV)/verified $(REV)/changes.txt

tomur_tac-r1-layout: eco $(REV)/tomur_tac-r1_final.png $(REV)/eco_region.png $(REV)/tomur_tac.lef $(REV)/tomur_tac_ss.lib \
                     $(REV)/tomur_tac_tt.lib $(REV)/tomur_tac_ff.lib

signoff-tomur_tac-r1: tomur_tac-r1-layout
	signoff run signoff/tomur_tac-r1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The routed revision against its RTL, proved from the resets with scan
# and test mode held off. The proof pairs registers by name, so its copy of
# the netlist names the used spare flop as the RTL's register.
REV_EQUIVALENCE = $(REV)/equivalence

equivalence-r1: $(REV_EQUIVALENCE)/passed

$(REV_EQUIVALENCE)/reference.sha: $(REV)/sources.f $(REV_TREE)/design.json FORCE
	$(stamp)
$(REV_EQUIVALENCE)/in/reference.v: $(REV_EQUIVALENCE)/reference.sha
	@mkdir -p $(@D)
	$(call SYNTHESIS_REFERENCE,tomur_tac,scan_out,$(KIT_LIBS),$@) --blackbox tac_tile $(REV_RTL) > $(REV)/logs/reference.log 2>&1 \
	    || { tail -20 $(REV)/logs/reference.log; exit 1; }

$(REV_EQUIVALENCE)/netlist.sha: $(REV)/final.odb scripts/drop_port.py scripts/eco_plan.py eco/r1/plan.json FORCE
	$(stamp)
$(REV_EQUIVALENCE)/in/netlist.v: $(REV_EQUIVALENCE)/netlist.sha
	@mkdir -p $(@D)
	$(PYTHON) scripts/drop_port.py scan_out < $(REV)/final.v > $(@D)/netlist_spares.v
	$(PYTHON) scripts/eco_plan.py rename $(ECO_PLAN_INPUTS) --result $(@D)/netlist_spares.v --output $@
	rm -f $(@D)/netlist_spares.v
	rm -rf $(@D)/stages && cp -r $(REV)/synth/stages $(@D)/stages

$(REV_EQUIVALENCE)/job.sha: $(REV_EQUIVALENCE)/in/reference.v $(REV_EQUIVALENCE)/in/netlist.v tools/tools.mk FORCE
	$(stamp)
$(REV_EQUIVALENCE)/passed: $(REV_EQUIVALENCE)/job.sha
	$(call reset_equivalence_job,$(REV_EQUIVALENCE)/job.yaml,tomur_tac,clk pclk tck,$(KIT_LIBS),presetn: 0$(comma) rst_n: 0$(comma) trst_n: 0)
	cd $(realpath $(REV_EQUIVALENCE)) && $(EQUIVALENCE) job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }
	@touch $@

# Setup and hold of the paths through the change's cells, one corner a
# session, in both functional modes.
.PHONY: eco-timing
eco-timing: $(REV)/final.odb
	@mkdir -p $(REV)/eco_timing
	@status=0; for mode in func tiles_off; do for corner in ss ff; do \
	    ECO_CORNER=$$corner ECO_MODE=$$mode ECO_NETLIST=$(REV)/final.v ECO_SPEF=$(REV)/final.spef \
	    ECO_TILE_VIEW=$(TILE)/tac_tile_$$corner.lib ECO_NET_PREFIX=eco_r1_ \
	        sta -no_init -exit scripts/eco_timing.tcl > $(REV)/eco_timing/$$mode.$$corner.log 2>&1 || status=1; \
	    grep '^eco_timing: \(setup\|hold\|error\)' $(REV)/eco_timing/$$mode.$$corner.log; \
	done; done; exit $$status

# The bench on a clk period between the grades, which must fail, and on
# each grade's period, which must pass.
.PHONY: bench-period-break
bench-period-break:
	SIMULATOR_VERILATE="$(SIMULATOR_VERILATE)" $(PYTHON) scripts/bench_period_break.py --work $(CHECKS)/bench_period

# The revision's bench on release 1.2's RTL and on wrong copies of the RTL
# patch, each of which must fail, and on the patch itself, which must pass.
r1-bench-breaks:
	SIMULATOR_VERILATE="$(SIMULATOR_VERILATE)" $(PYTHON) scripts/r1_bench_breaks.py --work $(CHECKS)/r1_bench

# ---------------------------------------------------------------- speed grade G1250
# The tile and revision 1 of the top again with clk at 800 ps, on the base's
# outlines, pins, bumps and grids. The grade's levels read their own
# constraints and settings, and the grade top reads the grade tile's views.
GRADE        := g1250
GRADE_TILE   := $(BUILD)/tac_tile-$(GRADE)
GRADE_TOP    := $(BUILD)/tomur_tac-$(GRADE)
GRADE_TREE   := $(GRADE_TOP)/tree
GRADE_PERIOD := 0.800

TILE_FOR_tomur_tac-$(GRADE) := $(GRADE_TILE)
SOURCES_tomur_tac-$(GRADE)  := $(GRADE_TOP)/sources.f $(GRADE_TREE)/design.json $(addprefix $(GRADE_TREE)/,$(RTL))

GRADE_TILE_COMMON := flow/tac_tile-$(GRADE)/setup.tcl $(TILE_COMMON) constraints/tac_tile-$(GRADE).func.sdc
GRADE_TOP_COMMON  := flow/tomur_tac-$(GRADE)/setup.tcl flow/tomur_tac/setup.tcl constraints/tomur_tac-$(GRADE).func.sdc \
                     $(FLOW_SCRIPTS) $(GRADE_TILE)/tac_tile.lef $(GRADE_TILE)/tac_tile_ss.lib \
                     $(GRADE_TILE)/tac_tile_tt.lib $(GRADE_TILE)/tac_tile_ff.lib

.PHONY: grade-tree grade-tile grade-top-groute signoff-grade-tile

$(GRADE_TOP)/tree.sha: $(REV_PATCHES) $(REV_SOURCES) scripts/revision_tree.py FORCE
	$(stamp)
$(GRADE_TREE)/design.json: $(GRADE_TOP)/tree.sha
	$(PYTHON) scripts/revision_tree.py --out $(GRADE_TREE) --clock clk=$(GRADE_PERIOD) --level tomur_tac-$(GRADE) \
	    $(REV_PATCHES) > $(GRADE_TOP)/tree.log 2>&1 || { cat $(GRADE_TOP)/tree.log; exit 1; }
	@cat $(GRADE_TOP)/tree.log

grade-tree: $(GRADE_TREE)/design.json

$(addprefix $(GRADE_TREE)/,$(RTL)): $(GRADE_TREE)/design.json ;

$(GRADE_TOP)/sources.f: $(GRADE_TREE)/design.json
	@printf '%s\n' $(addprefix $(GRADE_TREE)/,$(RTL)) > $@

$(eval $(call level,tac_tile-$(GRADE),$(GRADE_TILE),$(GRADE_TILE_COMMON),))
$(eval $(call level,tomur_tac-$(GRADE),$(GRADE_TOP),$(GRADE_TOP_COMMON),$(GRADE_TILE)/tac_tile.lef,$(GRADE_TILE)/final.gds))

$(GRADE_TILE)/2_floorplan.sha: flow/tac_tile/floorplan.tcl
$(GRADE_TILE)/3_power.sha: flow/tac_tile/power.tcl
$(GRADE_TOP)/2_floorplan.sha: flow/tomur_tac/floorplan.tcl flow/tomur_tac/regions.tcl $(TOP)/2_floorplan.def
$(GRADE_TOP)/3_power.sha: flow/tomur_tac/power.tcl
$(GRADE_TOP)/5_place.sha: flow/tomur_tac/place.tcl flow/tomur_tac/chain_ends.tcl
$(GRADE_TOP)/6_cts.sha: flow/tomur_tac/cts.tcl flow/tomur_tac/chain_ends.tcl flow/gate_split.tcl

grade-tile: tac_tile-$(GRADE)-layout
signoff-grade-tile: signoff-tac_tile-$(GRADE)

GRADE_PICTURE_LEFS = $(filter-out $(abspath $(TILE)/tac_tile.lef),$(PICTURE_LEFS)) $(abspath $(GRADE_TILE)/tac_tile.lef)

# The placed grade tile and top, drawn small for the runs folder, and the
# routed grade tile and the routed strip around the ingress, with the clk
# trunk in blue and the stream ports' nets in red.
.PHONY: grade-pictures
grade-pictures: $(GRADE_TILE)/tac_tile-$(GRADE).png $(GRADE_TOP)/tomur_tac-$(GRADE).png \
                $(GRADE_TILE)/tac_tile-$(GRADE)_final.png $(GRADE_TOP)/final.odb
	convert $(GRADE_TILE)/tac_tile-$(GRADE).png -resize 480x -colors 64 runs/grade_g1250_tile.png
	convert $(GRADE_TOP)/tomur_tac-$(GRADE).png -colors 64 runs/grade_g1250_top.png
	convert $(GRADE_TILE)/tac_tile-$(GRADE)_final.png -resize 600x -colors 64 runs/grade_g1250_tile_routed.png
	$(KLAYOUT) -zz -r flow/strip_picture.py -rd def_file=$(GRADE_TOP)/final.def -rd lefs="$(GRADE_PICTURE_LEFS)" \
	    -rd area="500 60 640 130" -rd output=$(GRADE_TOP)/strip.png > $(GRADE_TOP)/logs/strip_picture.log 2>&1 \
	    || { tail -20 $(GRADE_TOP)/logs/strip_picture.log; exit 1; }
	convert $(GRADE_TOP)/strip.png -resize 900x -colors 64 runs/grade_g1250_strip.png

# Hold is repaired again on the global routes, in a session of each corner.
$(GRADE_TOP)/7_hold_ss.sha: $(GRADE_TOP)/7_groute.odb flow/hold.tcl $(GRADE_TOP_COMMON) FORCE
	$(stamp)
$(GRADE_TOP)/7_hold_ss.odb: $(GRADE_TOP)/7_hold_ss.sha
	$(call run_stage,tomur_tac-$(GRADE),hold,ss)

$(GRADE_TOP)/7_hold.sha: $(GRADE_TOP)/7_hold_ss.odb flow/hold.tcl $(GRADE_TOP_COMMON) FORCE
	$(stamp)
$(GRADE_TOP)/7_hold.odb: $(GRADE_TOP)/7_hold.sha
	$(call run_stage,tomur_tac-$(GRADE),hold,ff)

# The grade top's detailed routing starts from the hold sessions.
$(GRADE_TOP)/8_route.sha: $(GRADE_TOP)/7_hold.odb

grade-top-groute: $(GRADE_TOP)/7_hold.odb $(GRADE_TOP)/tomur_tac-$(GRADE).png

# The grade top's routed netlist against revision 1's RTL in the grade's
# copy, proved from the resets with scan and test mode held off. The proof
# reads the netlist with the split clock gate's copies folded back into the
# original, after a check that each copy takes the original's clock, enable
# and test enable through buffers alone (scripts/merge_gate_copies.py).
GRADE_EQUIVALENCE = $(GRADE_TOP)/equivalence

.PHONY: equivalence-g1250
equivalence-g1250: $(GRADE_EQUIVALENCE)/passed

$(GRADE_EQUIVALENCE)/reference.sha: $(GRADE_TOP)/sources.f $(GRADE_TREE)/design.json FORCE
	$(stamp)
$(GRADE_EQUIVALENCE)/in/reference.v: $(GRADE_EQUIVALENCE)/reference.sha
	@mkdir -p $(@D)
	$(call SYNTHESIS_REFERENCE,tomur_tac,scan_out,$(KIT_LIBS),$@) --blackbox tac_tile $(addprefix $(GRADE_TREE)/,$(RTL)) \
	    > $(GRADE_TOP)/logs/reference.log 2>&1 || { tail -20 $(GRADE_TOP)/logs/reference.log; exit 1; }

$(GRADE_EQUIVALENCE)/netlist.sha: $(GRADE_TOP)/final.odb scripts/drop_port.py scripts/merge_gate_copies.py FORCE
	$(stamp)
$(GRADE_EQUIVALENCE)/in/netlist.v: $(GRADE_EQUIVALENCE)/netlist.sha
	@mkdir -p $(@D)
	$(PYTHON) scripts/drop_port.py scan_out < $(GRADE_TOP)/final.v | $(PYTHON) scripts/merge_gate_copies.py > $@
	rm -rf $(@D)/stages && cp -r $(GRADE_TOP)/synth/stages $(@D)/stages

$(GRADE_EQUIVALENCE)/job.sha: $(GRADE_EQUIVALENCE)/in/reference.v $(GRADE_EQUIVALENCE)/in/netlist.v tools/tools.mk FORCE
	$(stamp)
$(GRADE_EQUIVALENCE)/passed: $(GRADE_EQUIVALENCE)/job.sha
	$(call reset_equivalence_job,$(GRADE_EQUIVALENCE)/job.yaml,tomur_tac,clk pclk tck,$(KIT_LIBS),presetn: 0$(comma) rst_n: 0$(comma) trst_n: 0)
	cd $(realpath $(GRADE_EQUIVALENCE)) && $(EQUIVALENCE) job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }
	@touch $@

# Worst paths of a stage, setup and hold at SS and at FF in every mode, one
# mode and corner a session, grouped by start, end and class.
TIMING_LEVEL      ?= tomur_tac-$(GRADE)
TIMING_STAGE      ?= 7_groute
TIMING_PARASITICS ?= global_routing
timing_modes = $(if $(findstring tomur_tac,$(1)),func tiles_off shift,func shift)

.PHONY: stage-timing
stage-timing:
	@mkdir -p $(BUILD)/$(TIMING_LEVEL)/timing
	@status=0; for mode in $(call timing_modes,$(TIMING_LEVEL)); do for corner in ss ff; do \
	    out=$(BUILD)/$(TIMING_LEVEL)/timing/$(TIMING_STAGE).$$mode.$$corner; \
	    FLOW_LEVEL=$(TIMING_LEVEL) FLOW_OUT=$(BUILD)/$(TIMING_LEVEL) FLOW_TILE=$(call tile_for,$(TIMING_LEVEL)) \
	    FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(LAYOUT_HOOKS) TIMING_STAGE=$(TIMING_STAGE) TIMING_MODE=$$mode \
	    TIMING_CORNER=$$corner TIMING_COUNT=50 TIMING_PARASITICS=$(TIMING_PARASITICS) TIMING_OUT=$$out.txt \
	        $(LAYOUT) scripts/stage_timing.tcl > $$out.log 2>&1 || { tail -5 $$out.log; status=1; }; \
	done; done; exit $$status
	$(PYTHON) scripts/path_classes.py $(BUILD)/$(TIMING_LEVEL)/timing/$(TIMING_STAGE).*.txt

# The worst path of each stream-port class in full, setup at SS and hold at
# FF, in func and tiles_off; a routed stage reads its extracted wires
# (TIMING_PARASITICS=SPEF file).
.PHONY: stream-paths
stream-paths:
	@mkdir -p $(BUILD)/$(TIMING_LEVEL)/timing
	@status=0; for mode in func tiles_off; do for corner in ss ff; do \
	    out=$(BUILD)/$(TIMING_LEVEL)/timing/stream.$(TIMING_STAGE).$$mode.$$corner; \
	    FLOW_LEVEL=$(TIMING_LEVEL) FLOW_OUT=$(BUILD)/$(TIMING_LEVEL) FLOW_TILE=$(call tile_for,$(TIMING_LEVEL)) \
	    FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(LAYOUT_HOOKS) TIMING_STAGE=$(TIMING_STAGE) TIMING_MODE=$$mode \
	    TIMING_CORNER=$$corner TIMING_PARASITICS=$(TIMING_PARASITICS) TIMING_OUT=$$out.txt \
	        $(LAYOUT) scripts/stream_paths.tcl > $$out.log 2>&1 || { tail -5 $$out.log; status=1; }; \
	    grep '^stream_paths:' $$out.log; \
	done; done; exit $$status

# Cell and wire delay of each clk trunk stage of the routed grade top, at SS.
.PHONY: trunk-stages
trunk-stages: $(GRADE_TOP)/final.odb
	@mkdir -p $(GRADE_TOP)/timing
	FLOW_LEVEL=tomur_tac-$(GRADE) FLOW_OUT=$(GRADE_TOP) FLOW_TILE=$(GRADE_TILE) FLOW_THREADS=$(THREADS) \
	FLOW_HOOKS=$(LAYOUT_HOOKS) TIMING_CORNER=ss TIMING_OUT=$(GRADE_TOP)/timing/trunk_stages.ss.txt \
	    $(LAYOUT) scripts/trunk_stages.tcl > $(GRADE_TOP)/timing/trunk_stages.ss.log 2>&1 \
	    || { tail -5 $(GRADE_TOP)/timing/trunk_stages.ss.log; exit 1; }
	@cat $(GRADE_TOP)/timing/trunk_stages.ss.txt

# FF hold of the routed grade top's input-port paths: the flow's two-corner
# reading beside the last whole sign-off's, in func and tiles_off, by class.
HOLD_GAP_CLASSES = 'st_data[*]' st_valid 'ch_so[*]' 'apb_paddr[*]' 'apb_pwdata[*]' tdi tms
HOLD_GAP_SIGNOFF ?= build/signoff/tomur_tac-$(GRADE)

.PHONY: hold-gap
hold-gap: $(GRADE_TOP)/final.odb
	@mkdir -p $(GRADE_TOP)/hold_gap
	@status=0; for mode in func tiles_off; do \
	    FLOW_LEVEL=tomur_tac-$(GRADE) FLOW_OUT=$(GRADE_TOP) FLOW_TILE=$(GRADE_TILE) FLOW_THREADS=$(THREADS) \
	    FLOW_HOOKS=$(LAYOUT_HOOKS) HOLD_MODE=$$mode HOLD_OUT=$(GRADE_TOP)/hold_gap/$$mode.tsv \
	        $(LAYOUT) scripts/hold_views.tcl > $(GRADE_TOP)/hold_gap/$$mode.log 2>&1 \
	        || { tail -5 $(GRADE_TOP)/hold_gap/$$mode.log; status=1; continue; }; \
	    echo "== $$mode"; \
	    $(PYTHON) scripts/hold_gap.py $(GRADE_TOP)/hold_gap/$$mode.tsv $(HOLD_GAP_SIGNOFF)/timing/$$mode/FF/sta.tsv \
	        --classes $(HOLD_GAP_CLASSES) || status=1; \
	done; exit $$status

# Flat timing of the grade top's trial stage with the routed grade tile, on
# the global routes' estimated wires, in every mode.
GRADE_FLAT = $(GRADE_TOP)/flat_$(TIMING_STAGE)

.PHONY: grade-flat-timing
grade-flat-timing:
	@mkdir -p $(GRADE_FLAT)
	FLOW_LEVEL=tomur_tac-$(GRADE) FLOW_OUT=$(GRADE_TOP) FLOW_TILE=$(GRADE_TILE) FLOW_THREADS=$(THREADS) \
	FLOW_HOOKS=$(LAYOUT_HOOKS) VIEWS_STAGE=$(TIMING_STAGE) VIEWS_SPEF=$(GRADE_FLAT)/tomur_tac.spef \
	VIEWS_NETLIST=$(GRADE_FLAT)/tomur_tac.v $(LAYOUT) scripts/stage_views.tcl > $(GRADE_FLAT)/views.log 2>&1 \
	    || { tail -20 $(GRADE_FLAT)/views.log; exit 1; }
	@status=0; for mode in func tiles_off shift; do \
	    env FLAT_MODE=$$mode FLAT_WORK=$(GRADE_FLAT)/$$mode FLAT_SDC=constraints/tomur_tac-$(GRADE).$$mode.sdc \
	        FLAT_TOP_NETLIST=$(GRADE_FLAT)/tomur_tac.v FLAT_TILE_NETLIST=$(GRADE_TILE)/final.v \
	        FLAT_TOP_SPEF=$(GRADE_FLAT)/tomur_tac.spef FLAT_TILE_SPEF=$(GRADE_TILE)/final.spef \
	        sta -no_init -exit scripts/flat_timing.tcl > $(GRADE_FLAT)/$$mode.log 2>&1 || status=1; \
	    grep '^flat_timing' $(GRADE_FLAT)/$$mode.log; \
	done; exit $$status

# ---------------------------------------------------------------- hold causes
# Scan links of both levels in shift mode, and the top's port classes in
# func mode, at FF on the tree stage's database from before its hold repair.
HOLD_CAUSES = $(BUILD)/hold_causes

.PHONY: hold-causes
hold-causes: $(TILE)/6_cts.odb $(TOP)/6_cts.odb
	@mkdir -p $(HOLD_CAUSES)
	@set -e; for run in tac_tile.shift tomur_tac.shift tomur_tac.func; do \
	    level=$${run%%.*}; mode=$${run#*.}; \
	    case $$run in tomur_tac.func) ports=CAUSE_PORT_TABLE=$(HOLD_CAUSES)/ports.txt;; *) ports=;; esac; \
	    env FLOW_LEVEL=$$level FLOW_OUT=$(BUILD)/$$level FLOW_TILE=$(TILE) FLOW_THREADS=$(THREADS) \
	        CAUSE_DB=$(BUILD)/$$level/6_cts_prehold.odb CAUSE_SDC=constraints/$$run.sdc \
	        CAUSE_TABLE=$(HOLD_CAUSES)/links_$$run.txt $$ports \
	        $(LAYOUT) scripts/hold_causes.tcl > $(HOLD_CAUSES)/$$run.log 2>&1 \
	        || { grep '^hold_causes' $(HOLD_CAUSES)/$$run.log || tail -20 $(HOLD_CAUSES)/$$run.log; exit 1; }; \
	    echo "== $$run"; grep '^hold_causes' $(HOLD_CAUSES)/$$run.log; \
	done
	@cat $(HOLD_CAUSES)/ports.txt

# ---------------------------------------------------------------- spare cells
# The power of each level's spare cells at TT, with their clock pins toggling
# and their inputs tied, which release 1.2's power bounds allow for.
.PHONY: spare-power
spare-power:
	@FLOW_HOME=$(FLOW_HOME) SPARE_NETLIST=$(TILE)/final.v SPARE_SPEF=$(TILE)/final.spef SPARE_TOP=tac_tile \
	    sta -no_init -exit scripts/spare_power.tcl > $(TILE)/logs/spare_power.log 2>&1; status=$$?; \
	    grep '^spare_power' $(TILE)/logs/spare_power.log; exit $$status
	@FLOW_HOME=$(FLOW_HOME) SPARE_NETLIST=$(TOP)/final.v SPARE_BLOCK=$(TILE)/final.v SPARE_SPEF=$(TOP)/final.spef \
	    SPARE_TOP=tomur_tac sta -no_init -exit scripts/spare_power.tcl > $(TOP)/logs/spare_power.log 2>&1; status=$$?; \
	    grep '^spare_power' $(TOP)/logs/spare_power.log; exit $$status

# ---------------------------------------------------------------- floorplan checks
# Each placed level against its floorplan, and the grade's floorplans
# against the base's die, rows and pins, which they must keep.
check-floorplan: $(TILE)/5_place.odb $(TOP)/5_place.odb $(GRADE_TILE)/5_place.odb $(GRADE_TOP)/2_floorplan.odb
	@for level in tac_tile tomur_tac tac_tile-$(GRADE); do \
	    FLOW_LEVEL=$$level FLOW_TILE=$(TILE) FLOW_THREADS=$(THREADS) CHECK_DB=$(BUILD)/$$level/5_place.odb \
	    $(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/$$level/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep '^check_floorplan' $(BUILD)/$$level/logs/check_floorplan.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done
	$(PYTHON) scripts/same_outline.py $(TILE)/5_place.def $(GRADE_TILE)/5_place.def
	$(PYTHON) scripts/same_outline.py $(TOP)/2_floorplan.def $(GRADE_TOP)/2_floorplan.def
	@$(PYTHON) scripts/same_outline.py tests/cases/same_outline/base.def tests/cases/same_outline/moved_pin.def; \
	status=$$?; if [ $$status -eq 1 ]; then echo "check-floorplan: the moved pin was found, as it must be"; \
	else echo "check-floorplan: the moved pin gave status $$status, not 1"; exit 1; fi

# ---------------------------------------------------------------- landing checks
# The test command: the locked limits, the design and bench of both levels,
# of the top's revision 1 and of grade G1250's levels, coverage, and the
# tile's mutants, the revision's bench on wrong copies of its RTL patch, the
# tile through global placement held to its constraints, equivalence of that
# netlist with the RTL, early sign-off of both levels on their placed
# layouts, of the grade tile on its placement and of the grade top on its
# synthesized netlist, and the floorplan checks. The mutant checks of the
# tops, whose RTL is frozen in releases 1.2 and 1.3, run in make signoff.
CHECKS := build/checks

.PHONY: ci ci-function ci-early signoff own-checks own-checks-r1 handoff
ci: ci-function ci-flow equivalence-tile bypass-proof port-rules r1-bench-breaks bench-period-break ci-early \
    check-floorplan v0-flush-cases gate-copy-cases

ci-function: $(REV_TREE)/design.json $(GRADE_TREE)/design.json
	signoff lock
	signoff run signoff/tac_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CHECKS)/tac_tile.function
	signoff run signoff/tomur_tac.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(CHECKS)/tomur_tac.function
	signoff run signoff/tomur_tac-r1.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) \
	    --out $(CHECKS)/tomur_tac-r1.function
	signoff run signoff/tac_tile-$(GRADE).toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	    --out $(CHECKS)/tac_tile-$(GRADE).function
	signoff run signoff/tomur_tac-$(GRADE).toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	    --out $(CHECKS)/tomur_tac-$(GRADE).function

# The grade top's netlist has its own chains unstitched; its placement,
# with them stitched, is checked too (signoff/pending).
ci-early: $(TILE)/5_place.odb $(TOP)/5_place.odb $(GRADE_TILE)/5_place.odb tac_tile-$(GRADE)-layout \
          $(GRADE_TOP)/synth/netlist.v $(GRADE_TOP)/5_place.odb
	signoff run signoff/tac_tile.toml --early $(TILE)/5_place.def -j $(SIGNOFF_CORES) --out $(CHECKS)/tac_tile.early
	signoff run signoff/tomur_tac.toml --early $(TOP)/5_place.def -j $(SIGNOFF_CORES) --out $(CHECKS)/tomur_tac.early
	signoff run signoff/tac_tile-$(GRADE).toml --early $(GRADE_TILE)/5_place.def -j $(SIGNOFF_CORES) \
	    --out $(CHECKS)/tac_tile-$(GRADE).early
	signoff run signoff/tomur_tac-$(GRADE).toml --early $(GRADE_TOP)/synth/netlist.v -j $(SIGNOFF_CORES) \
	    --out $(CHECKS)/tomur_tac-$(GRADE).early
	signoff run signoff/tomur_tac-$(GRADE).toml --early $(GRADE_TOP)/5_place.def -j $(SIGNOFF_CORES) \
	    --out $(CHECKS)/tomur_tac-$(GRADE).early_placed

# ---------------------------------------------------------------- sign-off
# Both levels of release 1.2 to GDS, then revision 1 of the top, and both
# levels of speed grade G1250, a whole sign-off run of each, then the
# project's own checks of the three tops and the grade top's equivalence.
# Every check runs, even after a failure, and any failure fails the
# target. Under make -j2 the grade's layouts are built while the base's
# levels sign off, and two sign-offs may run side by side.
SIGNOFF_LEVELS := tac_tile tomur_tac tomur_tac-r1 tac_tile-$(GRADE) tomur_tac-$(GRADE)

.PHONY: signoff-levels signoff-checks
signoff:
	@status=0; $(MAKE) --no-print-directory -k signoff-levels || status=1; \
	$(MAKE) --no-print-directory -k signoff-checks || status=1; exit $$status

signoff-levels: $(addprefix signoff-,$(SIGNOFF_LEVELS))

signoff-checks: own-checks own-checks-r1 own-checks-$(GRADE) equivalence-$(GRADE)

FLAT_INPUTS = FLAT_TOP_NETLIST=$(TOP)/final.v FLAT_TILE_NETLIST=$(TILE)/final.v \
              FLAT_TOP_SPEF=$(TOP)/final.spef FLAT_TILE_SPEF=$(TILE)/final.spef

# own_checks TOP_FOLDER NAME SIMULATION_OPTIONS XPROP_OPTIONS TILE_FOLDER
# TILE_NAME CHAINS_FOLDER PERIOD_OPTIONS: the project's own checks of one
# top with its tile, each run to its end. The constraints, limits and
# sign-off report are the top's NAME's, the tile's report TILE_NAME's.
define own_checks
	@failed=""; \
	run() { name=$$1; shift; echo "== $$name"; "$$@" || failed="$$failed $$name"; }; \
	run clamps     $(PYTHON) scripts/clamp_count.py $(1)/final.v --tile-view $(5)/tac_tile.lef; \
	run slvt_tile  $(PYTHON) scripts/slvt_share.py $(5)/final.v; \
	run slvt_top   $(PYTHON) scripts/slvt_share.py $(1)/final.v; \
	run floorplan  $(PYTHON) scripts/utilization.py --tile-def $(5)/final.def --top-def $(1)/final.def --tile-lef $(5)/tac_tile.lef; \
	run ir_total   $(PYTHON) scripts/ir_total.py --tile-report build/signoff/$(6)/report.json \
	                   --top-report build/signoff/$(2)/report.json --top-limits signoff/$(2).limits.toml; \
	run v0_tile    $(PYTHON) scripts/v0_flush.py $(5)/final.gds tac_tile; \
	run v0_top     $(PYTHON) scripts/v0_flush.py $(1)/final.gds tomur_tac; \
	for memory in kit write; do \
	    run xprop_$$memory env SIMULATOR="$(SIMULATOR)" $(PYTHON) scripts/xprop_sim.py $(1)/final.v --memory $$memory $(3) $(4) \
	        $(8) --work $(CHECKS)/$(2)/xprop_$$memory; \
	    run known_$$memory env SIMULATOR="$(SIMULATOR)" $(PYTHON) scripts/reset_known_sim.py $(1)/final.v \
	        --tile-netlist $(5)/final.v --memory $$memory $(3) $(8) --work $(CHECKS)/$(2)/known_$$memory; \
	done; \
	run scan_tile  env SIMULATOR="$(SIMULATOR)" $(PYTHON) scripts/scan_shift_sim.py $(5)/final.v \
	                   --chains $(5)/scan_chains_cts.txt --work $(CHECKS)/$(2)/scan_tile; \
	run scan_top   env SIMULATOR="$(SIMULATOR)" $(PYTHON) scripts/scan_shift_sim.py $(1)/final.v --tile-netlist $(5)/final.v \
	                   --chains $(7)/scan_chains_cts.txt --tile-chains $(5)/scan_chains_cts.txt --work $(CHECKS)/$(2)/scan_top; \
	for mode in func tiles_off shift; do \
	    run flat_$$mode env FLAT_MODE=$$mode FLAT_WORK=$(CHECKS)/$(2)/flat_$$mode FLAT_SDC=constraints/$(subst -r1,,$(2)).$$mode.sdc \
	        FLAT_TOP_NETLIST=$(1)/final.v FLAT_TILE_NETLIST=$(5)/final.v FLAT_TOP_SPEF=$(1)/final.spef \
	        FLAT_TILE_SPEF=$(5)/final.spef sta -no_init -exit scripts/flat_timing.tcl; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of $(2) failed:$$failed"; exit 1; fi; \
	echo "own checks of $(2) passed"
endef

# Revision 1's own checks read the changed RTL where they run it, and so do
# the grade top's, with the benches at the grade's clk period.
REV_SIMULATION   = --replace $(REV_TREE)/rtl/tac_apb.sv --replace $(REV_TREE)/rtl/tac_tap.sv
REV_XPROP        = --bench $(REV_TREE)/tests/xprop_tb.sv
GRADE_SIMULATION = --replace $(GRADE_TREE)/rtl/tac_apb.sv --replace $(GRADE_TREE)/rtl/tac_tap.sv
GRADE_XPROP      = --bench $(GRADE_TREE)/tests/xprop_tb.sv

own-checks:
	$(call own_checks,$(TOP),tomur_tac,,,$(TILE),tac_tile,$(TOP),)

own-checks-r1: $(REV_TREE)/design.json
	$(call own_checks,$(REV),tomur_tac-r1,$(REV_SIMULATION),$(REV_XPROP),$(TILE),tac_tile,$(TOP),)
	$(MAKE) --no-print-directory eco-timing

# The grade top's own checks, on the grade tile's views and sign-off report.
.PHONY: own-checks-g1250
own-checks-g1250: $(GRADE_TREE)/design.json
	$(call own_checks,$(GRADE_TOP),tomur_tac-$(GRADE),$(GRADE_SIMULATION),$(GRADE_XPROP),$(GRADE_TILE),tac_tile-$(GRADE),$(GRADE_TOP),--period-ns $(GRADE_PERIOD))

# The flat timing check on its bad input: the top's parasitics less one net
# that has a load must fail the func run on that driver.
FLAT_BREAK = $(CHECKS)/flat_bare_break

.PHONY: flat-bare-break
flat-bare-break:
	@rm -rf $(FLAT_BREAK) && mkdir -p $(FLAT_BREAK)
	$(PYTHON) scripts/spef_drop_net.py $(TOP)/final.spef $(FLAT_BREAK)/tomur_tac.spef
	@env FLAT_MODE=func FLAT_WORK=$(FLAT_BREAK) $(FLAT_INPUTS) FLAT_TOP_SPEF=$(FLAT_BREAK)/tomur_tac.spef \
	    sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_BREAK)/run.log 2>&1; status=$$?; \
	grep '^flat_timing' $(FLAT_BREAK)/run.log; \
	if [ $$status -eq 1 ] && grep -q 'have loads and no parasitics' $(FLAT_BREAK)/run.log; then \
	    echo "flat-bare-break: the check failed on the net left out, as it must"; \
	else echo "flat-bare-break: the check did not fail on the net left out (status $$status)"; exit 1; fi

# The fold of split clock gates on its two small cases: it must fold the
# good copy and refuse the copy whose enable is inverted.
GATE_COPY_CASES = $(CHECKS)/gate_copies

.PHONY: gate-copy-cases
gate-copy-cases:
	@mkdir -p $(GATE_COPY_CASES)
	$(PYTHON) scripts/merge_gate_copies.py < tests/cases/merge_gate_copies/good.v > $(GATE_COPY_CASES)/good.v
	@grep -q 'q_reg\[1\] *(.CLK(gclk)' $(GATE_COPY_CASES)/good.v \
	    || { echo "gate-copy-cases: the good copy's register was not moved"; exit 1; }
	@$(PYTHON) scripts/merge_gate_copies.py < tests/cases/merge_gate_copies/bad.v > /dev/null; status=$$?; \
	if [ $$status -eq 1 ]; then echo "gate-copy-cases: the bad copy was refused, as it must"; \
	else echo "gate-copy-cases: the bad copy gave status $$status, not 1"; exit 1; fi

# The V0 check on its two small cases: it must pass the good layout and
# fail the bad one, whose M1 patch passes a V0 on every side.
V0_CASES = $(CHECKS)/v0_flush

.PHONY: v0-flush-cases
v0-flush-cases:
	@rm -rf $(V0_CASES)
	$(PYTHON) tests/cases/v0_flush/make_cases.py $(V0_CASES)
	$(PYTHON) scripts/v0_flush.py $(V0_CASES)/good.gds cases
	@$(PYTHON) scripts/v0_flush.py $(V0_CASES)/bad.gds cases; status=$$?; \
	if [ $$status -eq 1 ]; then echo "v0-flush-cases: the bad layout failed, as it must"; \
	else echo "v0-flush-cases: the bad layout gave status $$status, not 1"; exit 1; fi

# Each tile port rule broken in a copy of the RTL by its patch, which must
# make exactly that rule fail first in the run the patch names. The top's
# mutants 2 and 20 follow as the same kind of patch on one tile, since the
# mutant check simulates its mutants without the RTL's assertions.
PORT_RULES ?= $(CHECKS)/port_rules

.PHONY: port-rules
port-rules:
	SIMULATOR_VERILATE="$(SIMULATOR_VERILATE)" $(PYTHON) scripts/port_rule_breaks.py --work $(PORT_RULES)
	SIMULATOR_VERILATE="$(SIMULATOR_VERILATE)" $(PYTHON) scripts/port_rule_breaks.py --cases tests/cases/top_survivors \
	    --work $(PORT_RULES)_survivors

# IR drop maps from the last whole runs, for the runs folder. The hub's maps
# are drawn at 1.25 times the workload's power, and each tile adds its own
# map to the top's drop at its pins. Limits are given at the workload (VDD
# 1.9%, both levels together 2.4%) and scale with the power. The tile's map
# alone stays at the workload against its own 0.5%.
# The hand-off and the maps take revision 1 of the top unless REVISION=r0
# asks for release 1.2's.
REVISION ?= r1
ifeq ($(REVISION),r0)
HANDOFF_TOP        := $(TOP)
HANDOFF_TOP_NAME   := tomur_tac
HANDOFF_TOP_LAYOUT := tomur_tac-layout
IR_TOP_RUN         ?= TS13
else
HANDOFF_TOP        := $(REV)
HANDOFF_TOP_NAME   := tomur_tac-r1
HANDOFF_TOP_LAYOUT := tomur_tac-r1-layout
IR_TOP_RUN         ?= MS3
endif

IR_MAPS     := $(BUILD)/ir_maps
IR_TILE_RUN ?= S22
IR_TILE     := --tile-ir build/signoff/tac_tile/ir --tile-def $(TILE)/final.def --tile-run $(IR_TILE_RUN)
IR_TOP      := --top-ir build/signoff/$(HANDOFF_TOP_NAME)/ir --top-def $(HANDOFF_TOP)/final.def --top-run $(IR_TOP_RUN) \
               --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --supply 0.7 --scale 1.25

.PHONY: ir-maps
ir-maps:
	@mkdir -p $(IR_MAPS)
	$(PYTHON) scripts/ir_map.py VDD_TST $(IR_MAPS)/ir_tac_tile_VDD_TST.png $(IR_TILE) \
	    --supply 0.7 --limit 0.5 --bins 160 --pixels 5
	$(PYTHON) scripts/ir_map.py VDD $(IR_MAPS)/ir_tomur_tac_VDD.png $(IR_TOP) --tile-def $(TILE)/final.def --limit 1.9
	$(PYTHON) scripts/ir_map.py VDD_TST $(IR_MAPS)/ir_hub_VDD_TST.png $(IR_TOP) $(IR_TILE) --limit 2.4
	$(PYTHON) scripts/ir_map.py VSS $(IR_MAPS)/ir_hub_VSS.png $(IR_TOP) $(IR_TILE) --limit 2.4 --ground
	cp $(addprefix $(IR_MAPS)/,ir_tac_tile_VDD_TST.png ir_tomur_tac_VDD.png ir_hub_VDD_TST.png ir_hub_VSS.png) runs/

# The grade's maps, from its last whole runs, in the same way.
GRADE_IR_TILE_RUN ?= GS3
GRADE_IR_TOP_RUN  ?= GTS1
GRADE_IR_TILE := --tile-ir build/signoff/tac_tile-$(GRADE)/ir --tile-def $(GRADE_TILE)/final.def --tile-run $(GRADE_IR_TILE_RUN)
GRADE_IR_TOP  := --top-ir build/signoff/tomur_tac-$(GRADE)/ir --top-def $(GRADE_TOP)/final.def --top-run $(GRADE_IR_TOP_RUN) \
                 --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --supply 0.7 --scale 1.25
GRADE_IR_MAPS := $(IR_MAPS)/$(GRADE)

.PHONY: grade-ir-maps
grade-ir-maps:
	@mkdir -p $(GRADE_IR_MAPS)
	$(PYTHON) scripts/ir_map.py VDD_TST $(GRADE_IR_MAPS)/ir_tac_tile_VDD_TST.png $(GRADE_IR_TILE) \
	    --supply 0.7 --limit 0.5 --bins 160 --pixels 5
	$(PYTHON) scripts/ir_map.py VDD $(GRADE_IR_MAPS)/ir_tomur_tac_VDD.png $(GRADE_IR_TOP) --tile-def $(GRADE_TILE)/final.def --limit 1.9
	$(PYTHON) scripts/ir_map.py VDD_TST $(GRADE_IR_MAPS)/ir_hub_VDD_TST.png $(GRADE_IR_TOP) $(GRADE_IR_TILE) --limit 2.4
	$(PYTHON) scripts/ir_map.py VSS $(GRADE_IR_MAPS)/ir_hub_VSS.png $(GRADE_IR_TOP) $(GRADE_IR_TILE) --limit 2.4 --ground
	for map in ir_tac_tile_VDD_TST ir_tomur_tac_VDD ir_hub_VDD_TST ir_hub_VSS; do \
	    cp $(GRADE_IR_MAPS)/$$map.png runs/$${map}_$(GRADE).png; done

# ---------------------------------------------------------------- hand-off views
# GDS, abstract, timing views, netlist, parasitics and constraints of both
# levels, the power intent and the hub's IR maps, with a manifest. The folder
# is emptied first, so an old view can never stand in for a missing one.
HANDOFF         ?= build/handoff
HANDOFF_LOGS    ?= $(HANDOFF)_logs
HANDOFF_MODES   := tac_tile.func tac_tile.shift tomur_tac.func tomur_tac.tiles_off tomur_tac.shift
HANDOFF_IR_MAPS := $(BUILD)/ir_maps/ir_tomur_tac_VDD.png $(BUILD)/ir_maps/ir_hub_VDD_TST.png \
                   $(BUILD)/ir_maps/ir_hub_VSS.png
HANDOFF_VIEWS   := $(foreach level,tac_tile tomur_tac,$(level).gds $(level).lef $(level).v $(level).spef \
                       $(foreach corner,ss tt ff,$(level)_$(corner).lib)) \
                   $(addsuffix .sdc,$(HANDOFF_MODES)) tomur_tac.upf $(notdir $(HANDOFF_IR_MAPS))

# The constraints source the sign-off helper for the clock arrival behind
# each port budget. The timer therefore loads each routed level with its
# parasitics, reads them and writes them out again, with the reference
# registers named, so that the hand-off SDC stands alone.
handoff: tac_tile-layout $(HANDOFF_TOP_LAYOUT) ir-maps
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	set -e; for level in tac_tile tomur_tac; do \
	    folder=$(BUILD)/$$level; [ $$level = tac_tile ] || folder=$(HANDOFF_TOP); \
	    cp $$folder/final.gds   $(HANDOFF)/$$level.gds; \
	    cp $$folder/final.v     $(HANDOFF)/$$level.v; \
	    cp $$folder/final.spef  $(HANDOFF)/$$level.spef; \
	    cp $$folder/$$level.lef $(HANDOFF)/$$level.lef; \
	    for corner in ss tt ff; do cp $$folder/$${level}_$$corner.lib $(HANDOFF)/; done; \
	done
	cp upf/tomur_tac.upf $(HANDOFF)/
	@for map in $(HANDOFF_IR_MAPS); do \
	    [ -s $$map ] || { echo "handoff: $$map missing or empty after ir-maps"; exit 1; }; \
	done
	cp $(HANDOFF_IR_MAPS) $(HANDOFF)/
	set -e; for view in $(HANDOFF_MODES); do \
	    level=$${view%%.*}; folder=$(BUILD)/$$level; [ $$level = tac_tile ] || folder=$(HANDOFF_TOP); \
	    FLOW_LEVEL=$$level FLOW_MODE=$${view#*.} FLOW_SDC=$(HANDOFF)/$$view.sdc FLOW_OUT=$$folder \
	    FLOW_TILE=$(TILE) FLOW_THREADS=$(THREADS) $(LAYOUT) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$$view.log 2>&1 \
	        || { tail -20 $(HANDOFF_LOGS)/$$view.log; exit 1; }; \
	    grep '^handoff_sdc:' $(HANDOFF_LOGS)/$$view.log; \
	done
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_VIEWS)
	@echo "handoff: the top is $(HANDOFF_TOP_NAME) (REVISION=$(REVISION))"
	$(MAKE) --no-print-directory handoff-$(GRADE)

# The grade's views in a folder of their own, under the same names: both
# levels of G1250 with revision 1's logic at 800 ps, their constraints,
# the power intent and the grade's maps of both rails.
GRADE_HANDOFF := $(HANDOFF)/$(GRADE)
GRADE_HANDOFF_MAPS := $(addprefix $(GRADE_IR_MAPS)/,ir_tac_tile_VDD_TST.png ir_tomur_tac_VDD.png ir_hub_VDD_TST.png ir_hub_VSS.png)
GRADE_HANDOFF_VIEWS := $(foreach level,tac_tile tomur_tac,$(level).gds $(level).lef $(level).v $(level).spef \
                           $(foreach corner,ss tt ff,$(level)_$(corner).lib)) \
                       $(addsuffix .sdc,$(HANDOFF_MODES)) tomur_tac.upf $(notdir $(GRADE_HANDOFF_MAPS))

.PHONY: handoff-$(GRADE)
handoff-$(GRADE): tac_tile-$(GRADE)-layout tomur_tac-$(GRADE)-layout grade-ir-maps
	rm -rf $(GRADE_HANDOFF) $(HANDOFF_LOGS)/$(GRADE)
	mkdir -p $(GRADE_HANDOFF) $(HANDOFF_LOGS)/$(GRADE)
	set -e; for level in tac_tile tomur_tac; do \
	    folder=$(BUILD)/$$level-$(GRADE); \
	    cp $$folder/final.gds   $(GRADE_HANDOFF)/$$level.gds; \
	    cp $$folder/final.v     $(GRADE_HANDOFF)/$$level.v; \
	    cp $$folder/final.spef  $(GRADE_HANDOFF)/$$level.spef; \
	    cp $$folder/$$level.lef $(GRADE_HANDOFF)/$$level.lef; \
	    for corner in ss tt ff; do cp $$folder/$${level}_$$corner.lib $(GRADE_HANDOFF)/; done; \
	done
	cp upf/tomur_tac.upf $(GRADE_HANDOFF)/
	@for map in $(GRADE_HANDOFF_MAPS); do \
	    [ -s $$map ] || { echo "handoff: $$map missing or empty after grade-ir-maps"; exit 1; }; \
	done
	cp $(GRADE_HANDOFF_MAPS) $(GRADE_HANDOFF)/
	set -e; for view in $(HANDOFF_MODES); do \
	    level=$${view%%.*}-$(GRADE); \
	    FLOW_LEVEL=$$level FLOW_MODE=$${view#*.} FLOW_SDC=$(GRADE_HANDOFF)/$$view.sdc FLOW_OUT=$(BUILD)/$$level \
	    FLOW_TILE=$(GRADE_TILE) FLOW_THREADS=$(THREADS) $(LAYOUT) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(GRADE)/$$view.log 2>&1 \
	        || { tail -20 $(HANDOFF_LOGS)/$(GRADE)/$$view.log; exit 1; }; \
	    grep '^handoff_sdc:' $(HANDOFF_LOGS)/$(GRADE)/$$view.log; \
	done
	$(PYTHON) scripts/handoff_manifest.py $(GRADE_HANDOFF) $(GRADE_HANDOFF_VIEWS)
	@echo "handoff: the grade's views are in $(GRADE_HANDOFF)"

clean:
	rm -rf $(BUILD) $(CHECKS)
