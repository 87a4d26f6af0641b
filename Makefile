# freesia_ralt: synthesis, floorplan, placement and global route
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
GLOBAL_ROUTE_DB := $(FLOW_BUILD)/3_3_global_route.odb
CLOCK_TREE_DB := $(FLOW_BUILD)/4_clock_tree.odb
PICTURE := $(FLOW_BUILD)/$(DESIGN).png

.PHONY: all synth floorplan global_place place global_route clock_tree picture \
	check-place ci ci-function ci-place check-faults clean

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
	  "$(FLOORPLAN_DB) $(COMMON) flow/global_place.tcl flow/scan_stitch.tcl \
	   flow/settings/scan.tcl flow/settings/placement.tcl constraints/func.sdc" \
	  $(OPENROAD) flow/global_place.tcl
	@grep "timing:" $(FLOW_BUILD)/logs/global_place.log

# repair and detailed placement
place: global_place
	@$(STAGE) place "$(PLACE_DB)" \
	  "$(GLOBAL_PLACE_DB) $(COMMON) flow/place.tcl flow/settings/placement.tcl constraints/func.sdc" \
	  $(OPENROAD) flow/place.tcl
	@grep "timing:\|place cells" $(FLOW_BUILD)/logs/place.log

# global route and congestion
global_route: place
	@$(STAGE) global_route "$(GLOBAL_ROUTE_DB)" \
	  "$(PLACE_DB) $(COMMON) flow/global_route.tcl flow/settings/placement.tcl \
	   flow/settings/routing.tcl constraints/func.sdc" \
	  $(OPENROAD) flow/global_route.tcl
	@grep "timing:\|overflow" $(FLOW_BUILD)/logs/global_route.log | tail -3

# clock tree from the scripted trunk
clock_tree: place
	@$(STAGE) clock_tree "$(CLOCK_TREE_DB)" \
	  "$(PLACE_DB) $(COMMON) flow/clock_tree.tcl flow/settings/placement.tcl \
	   flow/settings/clock_tree.tcl constraints/func.sdc" \
	  $(OPENROAD) flow/clock_tree.tcl
	@grep "timing:\|clk trunk" $(FLOW_BUILD)/logs/clock_tree.log

# layout picture of the latest placement
picture: place
	@$(STAGE) picture "$(PICTURE)" "$(PLACE_DB) flow/picture.tcl flow/picture.py" \
	  env PICTURE_DB=$(PLACE_DB) PICTURE=$(PICTURE) flow/picture.sh

# the flow's gates and the floorplan targets on the placed design
check-place: place
	$(call check_flow,$(PLACE_DB))
	env CHECK_DB=$(PLACE_DB) $(OPENROAD) scripts/check_floorplan.tcl

# CI: through detailed placement, the flow's gates, early sign-off, targets
ci-place: place
	$(call check_flow,$(PLACE_DB))
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DB) --out $(SIGNOFF_OUT)/early
	env CHECK_DB=$(PLACE_DB) $(OPENROAD) scripts/check_floorplan.tcl

# CI: function checks on the RTL, then the flow through placement
ci: ci-function ci-place

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci-function

# each of our own checks, once on a planted fault
check-faults: place
	flow/check_faults.sh $(PLACE_DB)

check_flow = for sdc in constraints/func.sdc constraints/shift.sdc; do \
	  env CHECK_DB=$(1) CHECK_SDC=$$sdc $(OPENROAD) flow/check_flow.tcl; done

clean:
	rm -rf $(FLOW_BUILD)
