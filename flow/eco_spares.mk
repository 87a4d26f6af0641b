# Release 2.1: a metal-only ECO on the spare cells of release 2.0's layout
#
# The base flow above stays as it is and still builds release 2.0's database.
# The patches of eco/ go to a copy of the sources in build/eco/src, which is
# synthesized with the base settings for the equivalence check only. The
# layout comes from the map (eco/map.txt), which flow/eco_spares.tcl applies
# to a copy of the signed-off database with no cell added, removed or moved.
METAL_BUILD := build/eco
METAL_SRC := $(METAL_BUILD)/src
METAL_DESIGN := $(METAL_SRC).design.json
METAL_NETLIST := $(METAL_BUILD)/1_synth/$(DESIGN).v
METAL_DB := $(METAL_BUILD)/6_final.odb
METAL_GDS := $(METAL_BUILD)/6_final.gds
METAL_SIGNOFF_OUT := $(SIGNOFF_OUT)/eco
ECO_MAP ?= eco/map.txt
METAL_INPUTS := $(COMMON) flow/settings/routing.tcl flow/settings/scan.tcl flow/settings/spares.tcl \
	flow/settings/eco_spares.tcl flow/eco_spares.tcl
BASE_SOURCES = design.json $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*' | sort)
metal_env = env FLOW_BUILD=$(METAL_BUILD)

.PHONY: ci-eco eco-source eco-synth eco-layout eco-picture eco-signoff eco-own-checks eco-own-checks-faults

eco-source:
	@$(metal_env) $(STAGE) eco_source "$(METAL_DESIGN)" \
	  "$(wildcard eco/*.patch) scripts/eco_source.sh scripts/eco_design.py $(BASE_SOURCES)" \
	  scripts/eco_source.sh $(METAL_SRC)

eco-synth: eco-source
	@rtl="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_DESIGN))"; \
	$(metal_env) $(STAGE) eco_synth "$(METAL_NETLIST)" \
	  "$$rtl flow/synth.tcl flow/settings/common.tcl flow/settings/synthesis.tcl" \
	  env STAGE_DIR=$(METAL_BUILD)/1_synth RTL_FILES="$$rtl" yosys -c flow/synth.tcl
	@grep -A2 "Chip area" $(METAL_BUILD)/1_synth/synth_stat.txt | head -1

# The route session writes the start's cell list, which the antenna session
# holds its result to.
eco-layout:
	@test -s $(SIGNED_DB) || { echo "eco: no release 2.0 layout $(SIGNED_DB), run make eco2"; exit 1; }
	@test -s $(ECO_MAP) || { echo "eco: no map $(ECO_MAP)"; exit 1; }
	@$(metal_env) $(STAGE) 7_route "$(METAL_BUILD)/7_route.odb $(METAL_BUILD)/7_cells.txt" \
	  "$(SIGNED_DB) $(ECO_MAP) $(METAL_INPUTS)" \
	  env ECO_STEP=route ECO_PREFIX=7 ECO_SOURCE=$(SIGNED_DB) ECO_MAP=$(ECO_MAP) $(OPENROAD) flow/eco_spares.tcl
	@$(metal_env) $(STAGE) 7_antenna "$(METAL_BUILD)/7_eco.odb" \
	  "$(METAL_BUILD)/7_route.odb $(METAL_BUILD)/7_cells.txt $(METAL_INPUTS)" \
	  env ECO_STEP=antenna ECO_PREFIX=7 ECO_SOURCE=$(METAL_BUILD)/7_route.odb $(OPENROAD) flow/eco_spares.tcl
	@grep -h "^eco_spares:" $(METAL_BUILD)/logs/7_route.log $(METAL_BUILD)/logs/7_antenna.log
	@$(metal_env) $(STAGE) final "$(METAL_DB) $(METAL_BUILD)/6_final.def" \
	  "$(METAL_BUILD)/7_eco.odb $(COMMON) constraints/func.sdc flow/final.tcl" \
	  env FINAL_SOURCE=7_eco $(OPENROAD) flow/final.tcl
	@$(metal_env) $(STAGE) gds "$(METAL_GDS)" \
	  "$(METAL_DB) $(METAL_BUILD)/6_final.def flow/gds.sh flow/gds.py flow/fill.py" \
	  flow/gds.sh

# claimed spares in red, the map's nets in amber
eco-picture: eco-layout
	@$(metal_env) $(STAGE) picture_eco "$(METAL_BUILD)/$(DESIGN)_eco.png" \
	  "$(METAL_DB) $(METAL_BUILD)/7_claimed.txt $(METAL_BUILD)/7_new.txt $(METAL_BUILD)/7_tapped.txt \
	   flow/picture.sh flow/picture.tcl flow/picture.py" \
	  env PICTURE_DB=$(METAL_DB) PICTURE=$(METAL_BUILD)/$(DESIGN)_eco.png PICTURE_CELLS=$(METAL_BUILD)/7_claimed.txt \
	  PICTURE_NETS="$(METAL_BUILD)/7_new.txt $(METAL_BUILD)/7_tapped.txt" flow/picture.sh

eco-signoff: eco-synth eco-layout
	signoff run signoff/$(DESIGN)_eco.toml --record --out $(METAL_SIGNOFF_OUT)

# our own checks on the ECO layout, against its own sign-off parasitics
METAL_OWN_BUILD := build/own_checks_eco
METAL_OWN_SPEF_DIR ?= $(wildcard $(METAL_SIGNOFF_OUT)/parasitics)
METAL_OWN_SLOW_SPEF = $(if $(METAL_OWN_SPEF_DIR),$(METAL_OWN_SPEF_DIR)/slow_1p08V_125C.spef,$(METAL_OWN_BUILD)/parasitics/slow.spef)

eco-own-checks:
	env CHECK_ECO_MAP=$(ECO_MAP) scripts/own_checks.sh $(METAL_DB) $(METAL_GDS) $(METAL_OWN_BUILD) $(METAL_OWN_SPEF_DIR)

eco-own-checks-faults:
	scripts/own_checks_faults.sh $(METAL_DB) $(METAL_GDS) $(METAL_OWN_SLOW_SPEF) $(METAL_OWN_BUILD)/faults

# CI: the function checks of the patched copy
ci-eco: eco-source
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-eco

# Hand-off views of the ECO layout and their read-back checks, in folders of
# their own. The documents' tables are written from this layout.
METAL_HANDOFF_ARGS = SIGNED_DB=$(METAL_DB) SIGNED_GDS=$(METAL_GDS) HANDOFF_SPEF_DIR=$(METAL_SIGNOFF_OUT)/parasitics \
	HANDOFF=build/handoff_eco HANDOFF_WORK=build/handoff_work_eco

.PHONY: eco-handoff eco-handoff-check eco-handoff-check-faults
eco-handoff:
	$(MAKE) handoff $(METAL_HANDOFF_ARGS)

eco-handoff-check:
	$(MAKE) handoff-check $(METAL_HANDOFF_ARGS)

eco-handoff-check-faults:
	$(MAKE) handoff-check-faults $(METAL_HANDOFF_ARGS)

# The map's tables (doc/eco_map.rst) and its logic check, on release 2.0's
# layout and sign-off parasitics, before the ECO runs
.PHONY: eco-map
eco-map:
	python3 scripts/eco_map_logic.py
	$(OPENROAD) scripts/eco_map_report.tcl
