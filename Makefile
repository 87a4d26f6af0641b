# freesia_ralt: synthesis to GDS, and sign-off
#
# Each stage runs through flow/stage.sh, which skips it while the content of
# its inputs and its command are those of its last good run.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

export FLOW_BUILD := build/flow
export TMPDIR := /tmp

DESIGN := freesia_ralt
OPENROAD := openroad -no_init -no_splash -threads 8 -exit
STAGE := flow/stage.sh
SIGNOFF_OUT := build/signoff

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

COMMON := flow/setup.tcl flow/settings/common.tcl
NETLIST := $(FLOW_BUILD)/1_synth/$(DESIGN).v
FLOORPLAN_DB := $(FLOW_BUILD)/2_floorplan.odb
GLOBAL_PLACE_DB := $(FLOW_BUILD)/3_1_global_place.odb
PLACE_DB := $(FLOW_BUILD)/3_2_place.odb
CLOCK_TREE_DB := $(FLOW_BUILD)/4_clock_tree.odb
GLOBAL_ROUTE_DB := $(FLOW_BUILD)/5_1_global_route.odb
ROUTE_DB := $(FLOW_BUILD)/5_2_route.odb
ECO_DB := $(FLOW_BUILD)/5_3_eco.odb
FINAL_DB := $(FLOW_BUILD)/6_final.odb
FINAL_GDS := $(FLOW_BUILD)/6_final.gds
# the layout that is signed off and handed over: the third ECO round's
SIGNED_BUILD := $(FLOW_BUILD)/eco3
SIGNED_DB := $(SIGNED_BUILD)/6_final.odb
SIGNED_GDS := $(SIGNED_BUILD)/6_final.gds
PICTURE := $(FLOW_BUILD)/$(DESIGN).png
ROUTING := $(COMMON) flow/settings/placement.tcl flow/settings/routing.tcl constraints/func.sdc

.PHONY: all synth floorplan global_place place clock_tree global_route route eco eco2 eco3 final gds \
	picture picture-final picture-spares picture-gates signoff check-place ci ci-function ci-place check-faults clean

all: global_route picture check-place

# synthesis
synth:
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files"; exit 1; }
	@$(STAGE) synth "$(NETLIST)" \
	  "$(RTL_FILES) flow/synth.tcl flow/settings/common.tcl flow/settings/synthesis.tcl" \
	  env STAGE_DIR=$(FLOW_BUILD)/1_synth RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl
	@grep -A2 "Chip area" $(FLOW_BUILD)/1_synth/synth_stat.txt | head -1

# die, pads, SRAM column, scan flops and grid
floorplan: synth
	@$(STAGE) floorplan "$(FLOORPLAN_DB)" \
	  "$(NETLIST) $(COMMON) flow/floorplan.tcl flow/pads.tcl flow/macros.tcl \
	   flow/scan_replace.tcl flow/grid.tcl flow/settings/floorplan.tcl flow/settings/scan.tcl" \
	  env NETLIST=$(NETLIST) $(OPENROAD) flow/floorplan.tcl
	@grep "floorplan cells" $(FLOW_BUILD)/logs/floorplan.log

# global placement and scan chains
global_place: floorplan
	@$(STAGE) global_place "$(GLOBAL_PLACE_DB)" \
	  "$(FLOORPLAN_DB) $(COMMON) flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl \
	   flow/settings/scan.tcl flow/settings/placement.tcl flow/settings/floorplan.tcl \
	   flow/settings/spares.tcl constraints/func.sdc" \
	  $(OPENROAD) flow/global_place.tcl
	@grep "timing:" $(FLOW_BUILD)/logs/global_place.log

# repair and detailed placement
place: global_place
	@$(STAGE) place "$(PLACE_DB)" \
	  "$(GLOBAL_PLACE_DB) $(COMMON) flow/place.tcl flow/settings/placement.tcl constraints/func.sdc" \
	  $(OPENROAD) flow/place.tcl
	@grep "timing:\|place cells" $(FLOW_BUILD)/logs/place.log

# clock trees from the scripted trunk, balancing, setup and hold repair
clock_tree: place
	@$(STAGE) clock_tree "$(CLOCK_TREE_DB)" \
	  "$(PLACE_DB) $(COMMON) flow/clock_tree.tcl flow/clock_size.tcl flow/clock_balance.tcl flow/clock_fanout.tcl \
	   flow/settings/placement.tcl flow/settings/clock_tree.tcl constraints/func.sdc" \
	  $(OPENROAD) flow/clock_tree.tcl
	@grep "timing:\|clk trunk\|clock balance: round" $(FLOW_BUILD)/logs/clock_tree.log | tail -3
	@grep "clock fanout:" $(FLOW_BUILD)/logs/clock_tree.log

# global route and fill cells
global_route: clock_tree
	@$(STAGE) global_route "$(GLOBAL_ROUTE_DB)" \
	  "$(CLOCK_TREE_DB) $(ROUTING) flow/global_route.tcl flow/clock_fanout.tcl flow/sram_diodes.tcl \
	   flow/settings/clock_tree.tcl" \
	  $(OPENROAD) flow/global_route.tcl
	@grep "timing:\|^Total" $(FLOW_BUILD)/logs/global_route.log | tail -2

# detailed route
route: global_route
	@$(STAGE) route "$(ROUTE_DB)" \
	  "$(GLOBAL_ROUTE_DB) $(COMMON) flow/settings/routing.tcl flow/detail_route.tcl" \
	  $(OPENROAD) flow/detail_route.tcl
	@grep "Number of violations" $(FLOW_BUILD)/logs/route.log | tail -1

# ECO rounds on the routed database (flow/eco.tcl): func repair and shift hold
# on a copy without wires, each writing a change list, then the routed source
# takes both lists and only the changed nets are routed again, then antenna
# repair. $(1) is the round's build folder, $(2) its prefix, $(3) its routed
# source, $(4) the sign-off parasitics of that source (empty: the round
# extracts its own).
ECO_INPUTS := $(ROUTING) constraints/shift.sdc flow/settings/eco.tcl flow/eco.tcl flow/sram_diodes.tcl
eco_spef = $(if $(1),ECO_SPEF_DIR=$(dir $(firstword $(1))))
eco_round = \
	env FLOW_BUILD=$(1) $(STAGE) $(2)_func "$(1)/$(2)_func.odb" "$(3) $(4) $(ECO_INPUTS)" \
	  env ECO_STEP=func ECO_PREFIX=$(2) ECO_SOURCE=$(3) $(call eco_spef,$(4)) $(OPENROAD) flow/eco.tcl && \
	env FLOW_BUILD=$(1) $(STAGE) $(2)_shift "$(1)/$(2)_shift.odb" "$(1)/$(2)_func.odb $(4) $(ECO_INPUTS)" \
	  env ECO_STEP=shift ECO_PREFIX=$(2) ECO_SOURCE=$(1)/$(2)_func.odb $(call eco_spef,$(4)) $(OPENROAD) flow/eco.tcl && \
	env FLOW_BUILD=$(1) $(STAGE) $(2)_route "$(1)/$(2)_route.odb" \
	  "$(3) $(1)/$(2)_func.odb $(1)/$(2)_shift.odb $(ECO_INPUTS)" \
	  env ECO_STEP=route ECO_PREFIX=$(2) ECO_SOURCE=$(3) $(OPENROAD) flow/eco.tcl && \
	env FLOW_BUILD=$(1) $(STAGE) $(2)_antenna "$(1)/$(2)_eco.odb" "$(1)/$(2)_route.odb $(ECO_INPUTS)" \
	  env ECO_STEP=antenna ECO_PREFIX=$(2) ECO_SOURCE=$(1)/$(2)_route.odb $(OPENROAD) flow/eco.tcl && \
	grep -h "eco:" $(1)/logs/$(2)_*.log

# first round, against the flow's own extraction
eco: route
	@$(call eco_round,$(FLOW_BUILD),5_3,$(ROUTE_DB),)

# final database and GDS of a later round: $(1) its build folder, $(2) its
# prefix
eco_final = \
	env FLOW_BUILD=$(1) $(STAGE) final "$(1)/6_final.odb $(1)/6_final.def" \
	  "$(1)/$(2)_eco.odb $(COMMON) constraints/func.sdc flow/final.tcl" \
	  env FINAL_SOURCE=$(2)_eco $(OPENROAD) flow/final.tcl && \
	env FLOW_BUILD=$(1) $(STAGE) gds "$(1)/6_final.gds" \
	  "$(1)/6_final.odb $(1)/6_final.def flow/gds.sh flow/gds.py flow/fill.py" \
	  flow/gds.sh

# second round, against the parasitics that the sign-off extracted from the
# first round's layout, then its final database and GDS
ECO2_BUILD := $(FLOW_BUILD)/eco2
ECO2_SPEF_DIR ?= $(SIGNOFF_OUT)/round1/parasitics
ECO2_SPEF := $(ECO2_SPEF_DIR)/slow_1p08V_125C.spef $(ECO2_SPEF_DIR)/fast_1p32V_m40C.spef

eco2: eco
	@mkdir -p $(ECO2_BUILD)
	@$(call eco_round,$(ECO2_BUILD),5_4,$(ECO_DB),$(ECO2_SPEF))
	@$(call eco_final,$(ECO2_BUILD),5_4)

# third round, against the parasitics that the sign-off extracted from the
# second round's layout: the last violations of a run that the second round
# left (run 028: one net over its capacitance limit and 12 ps of setup on
# nets that the second round had rerouted), then the signed-off layout
ECO3_SPEF_DIR ?= $(SIGNOFF_OUT)/round2/parasitics
ECO3_SPEF := $(ECO3_SPEF_DIR)/slow_1p08V_125C.spef $(ECO3_SPEF_DIR)/fast_1p32V_m40C.spef

eco3: eco2
	@mkdir -p $(SIGNED_BUILD)
	@$(call eco_round,$(SIGNED_BUILD),5_5,$(ECO2_BUILD)/5_4_eco.odb,$(ECO3_SPEF))
	@$(call eco_final,$(SIGNED_BUILD),5_5)

# final database and DEF, timing on extracted parasitics
final: eco
	@$(STAGE) final "$(FINAL_DB) $(FLOW_BUILD)/6_final.def" \
	  "$(ECO_DB) $(COMMON) constraints/func.sdc flow/final.tcl" \
	  $(OPENROAD) flow/final.tcl
	@grep "timing:" $(FLOW_BUILD)/logs/final.log

# stream, seal ring and fill
gds: final
	@$(STAGE) gds "$(FINAL_GDS)" \
	  "$(FINAL_DB) $(FLOW_BUILD)/6_final.def flow/gds.sh flow/gds.py flow/fill.py" \
	  flow/gds.sh
	@grep "stream:\|fill:" $(FLOW_BUILD)/logs/gds.log

# every stage from a clean checkout, then the sign-off command and our own checks.
# The second and third ECO rounds repair against the parasitics that the
# sign-off extracts from the round before, so its parasitics run twice before
# the whole run.
signoff:
	rm -rf $(FLOW_BUILD) $(SIGNOFF_OUT)/round1 $(SIGNOFF_OUT)/round2 $(SIGNOFF_OUT)/full
	$(MAKE) gds picture-final build/round1/$(DESIGN).toml
	signoff run build/round1/$(DESIGN).toml --only parasitics --out $(SIGNOFF_OUT)/round1 || true
	test -s $(SIGNOFF_OUT)/round1/parasitics/slow_1p08V_125C.spef
	$(MAKE) eco2 build/round2/$(DESIGN).toml
	signoff run build/round2/$(DESIGN).toml --only parasitics --out $(SIGNOFF_OUT)/round2 || true
	test -s $(SIGNOFF_OUT)/round2/parasitics/slow_1p08V_125C.spef
	$(MAKE) eco3
	signoff run signoff/$(DESIGN).toml --record --out $(SIGNOFF_OUT)/full || status=$$?; \
	$(MAKE) own-checks own-checks-faults || status=1; \
	$(MAKE) power-split power-split-faults || status=1; \
	exit $${status:-0}

# an earlier round's layout in the sign-off's configuration, for its parasitics
build/round1/$(DESIGN).toml: signoff/$(DESIGN).toml
	mkdir -p build/round1
	sed -e 's|$(SIGNED_DB)|$(FINAL_DB)|; s|$(SIGNED_GDS)|$(FINAL_GDS)|' $< > $@

build/round2/$(DESIGN).toml: signoff/$(DESIGN).toml
	mkdir -p build/round2
	sed -e 's|$(SIGNED_DB)|$(ECO2_BUILD)/6_final.odb|; s|$(SIGNED_GDS)|$(ECO2_BUILD)/6_final.gds|' $< > $@

# layout picture of the latest placement
picture: place
	@$(STAGE) picture "$(PICTURE)" "$(PLACE_DB) flow/picture.tcl flow/picture.py" \
	  env PICTURE_DB=$(PLACE_DB) PICTURE=$(PICTURE) flow/picture.sh

# layout picture of the final database
picture-final: final
	@$(STAGE) picture_final "$(FLOW_BUILD)/$(DESIGN)_final.png" "$(FINAL_DB) flow/picture.tcl flow/picture.py" \
	  env PICTURE_DB=$(FINAL_DB) PICTURE=$(FLOW_BUILD)/$(DESIGN)_final.png flow/picture.sh

# layout picture of the signed-off layout with the clock gates in red
picture-gates:
	@mkdir -p $(SIGNED_BUILD)
	env CHECK_DB=$(SIGNED_DB) CHECK_MASTER=sg13g2_slgcp_1 openroad -no_init -no_splash -exit \
	  scripts/list_cells.tcl | grep -v "^OpenROAD\|^Features\|^\[" > $(SIGNED_BUILD)/clock_gates.txt
	env PICTURE_DB=$(SIGNED_DB) PICTURE=$(SIGNED_BUILD)/$(DESIGN)_gates.png PICTURE_CELLS=$(SIGNED_BUILD)/clock_gates.txt \
	  flow/picture.sh

# layout picture of the signed-off layout with the spare cells in red
picture-spares:
	env PICTURE_DB=$(SIGNED_DB) PICTURE=$(SIGNED_BUILD)/$(DESIGN)_spares.png PICTURE_MARK=spare_ flow/picture.sh

# the flow's gates and the floorplan targets on the placed design
check-place: place
	$(call check_flow,$(PLACE_DB))
	env CHECK_DB=$(PLACE_DB) $(OPENROAD) scripts/check_floorplan.tcl

# CI: through detailed placement, the flow's gates, early sign-off, targets
ci-place: place
	$(call check_flow,$(PLACE_DB))
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DB) --out $(SIGNOFF_OUT)/early
	env CHECK_DB=$(PLACE_DB) $(OPENROAD) scripts/check_floorplan.tcl

# CI: function checks, then the flow through placement
ci: ci-function ci-place

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function

# each of our own checks, once on a planted fault
check-faults: place
	flow/check_faults.sh $(PLACE_DB)

# the clock fanout check, once on a planted fault in a copy of the tree
.PHONY: clock-fanout-fault
clock-fanout-fault: clock_tree
	scripts/clock_fanout_fault.sh $(CLOCK_TREE_DB)

check_flow = for sdc in constraints/func.sdc constraints/shift.sdc; do \
	  env CHECK_DB=$(1) CHECK_SDC=$$sdc $(OPENROAD) flow/check_flow.tcl; done

clean:
	rm -rf $(FLOW_BUILD)

# our own checks on the final layout, and each of them once on a planted fault
OWN_BUILD := build/own_checks

# The parasitics of the last whole signoff run, if there is one. Left empty,
# own-checks extracts the final layout itself.
OWN_SPEF_DIR ?= $(wildcard $(SIGNOFF_OUT)/full/parasitics)
OWN_SLOW_SPEF = $(if $(OWN_SPEF_DIR),$(OWN_SPEF_DIR)/slow_1p08V_125C.spef,$(OWN_BUILD)/parasitics/slow.spef)

.PHONY: own-checks own-checks-faults

own-checks:
	scripts/own_checks.sh $(SIGNED_DB) $(SIGNED_GDS) $(OWN_BUILD) $(OWN_SPEF_DIR)

# The clock and timing faults start from the slow parasitics of own-checks.
own-checks-faults:
	scripts/own_checks_faults.sh $(SIGNED_DB) $(SIGNED_GDS) $(OWN_SLOW_SPEF) $(OWN_BUILD)/faults

# power of a sign-off run split in its power check's groups, by clock network
# part, unit and clock gate, and the free-running hold enables
POWER_SIGNOFF ?= $(SIGNOFF_OUT)/full
POWER_DB ?= $(POWER_SIGNOFF)/layout/final.odb
POWER_BUILD := build/power_split
POWER_TABLE ?= $(POWER_BUILD)/power_split.rst
POWER_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

.PHONY: power-split power-split-faults

power-split:
	openroad -python -no_init -no_splash -exit -threads 4 scripts/power_split.py --signoff $(POWER_SIGNOFF) \
	  --db $(POWER_DB) --table $(POWER_TABLE) --liberty $(POWER_LIBERTY)

power-split-faults:
	scripts/power_split_faults.sh $(POWER_SIGNOFF) $(POWER_DB) $(POWER_BUILD)/faults $(POWER_LIBERTY)

# the scan capture run alone, and on its planted faults (own-checks runs it
# too, and own-checks-faults plants the test pin fault)
CAPTURE_BUILD := build/scan_capture

.PHONY: scan-capture scan-capture-fault

scan-capture:
	scripts/scan_capture.sh $(SIGNED_DB) $(CAPTURE_BUILD)

scan-capture-fault:
	scripts/scan_capture_faults.sh $(SIGNED_DB) $(CAPTURE_BUILD)/faults

include flow/handoff.mk
