# Release 1.2: the patches of eco/ as a functional ECO on release 1.1's layout
#
# The base flow above stays as it is and still builds release 1.1's database.
# The patched sources are a copy in build/eco/src, synthesized with the base
# settings. flow/patch.tcl copies the changed registers' cones into a copy of
# the signed-off database, then eco.tcl's shift, route and antenna steps run
# as in the base ECO rounds, against the base sign-off's parasitics.
PATCH_BUILD := build/eco
PATCH_SRC := $(PATCH_BUILD)/src
PATCH_DESIGN := $(PATCH_SRC).design.json
PATCH_NETLIST := $(PATCH_BUILD)/1_synth/$(DESIGN).v
PATCH_CONES := $(PATCH_BUILD)/cones.tcl
PATCH_DB := $(PATCH_BUILD)/6_final.odb
PATCH_GDS := $(PATCH_BUILD)/6_final.gds
PATCH_BASE_SPEF_DIR ?= $(SIGNOFF_OUT)/full/parasitics
PATCH_BASE_SPEF := $(PATCH_BASE_SPEF_DIR)/slow_1p08V_125C.spef $(PATCH_BASE_SPEF_DIR)/fast_1p32V_m40C.spef
PATCH_SIGNOFF_OUT := $(SIGNOFF_OUT)/eco
PATCH_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
BASE_SOURCES = design.json $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*' | sort)
PATCH_INPUTS := $(ECO_INPUTS) flow/patch.tcl flow/patch_shift.tcl flow/patch_procs.tcl flow/settings/patch.tcl flow/settings/scan.tcl
eco_env = env FLOW_BUILD=$(PATCH_BUILD)

.PHONY: ci-eco eco-source eco-synth eco-layout eco-picture eco-signoff eco-own-checks eco-own-checks-faults

eco-source:
	@$(eco_env) $(STAGE) eco_source "$(PATCH_DESIGN)" \
	  "$(wildcard eco/*.patch) scripts/eco_source.sh scripts/eco_design.py $(BASE_SOURCES)" \
	  scripts/eco_source.sh $(PATCH_SRC)

eco-synth: eco-source
	@rtl="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PATCH_DESIGN))"; \
	$(eco_env) $(STAGE) eco_synth "$(PATCH_NETLIST)" \
	  "$$rtl flow/synth.tcl flow/settings/common.tcl flow/settings/synthesis.tcl" \
	  env STAGE_DIR=$(PATCH_BUILD)/1_synth RTL_FILES="$$rtl" yosys -c flow/synth.tcl
	@grep -A2 "Chip area" $(PATCH_BUILD)/1_synth/synth_stat.txt | head -1
	@$(eco_env) $(STAGE) eco_cones "$(PATCH_CONES)" "$(PATCH_NETLIST) eco/registers.txt scripts/eco_cones.py" \
	  python3 scripts/eco_cones.py $(PATCH_NETLIST) $(PATCH_LIBERTY) eco/registers.txt $(PATCH_CONES)

# The release 1.1 layout and its sign-off parasitics come from the base run.
eco-layout: eco-synth
	@test -s $(SIGNED_DB) || { echo "eco: no base layout $(SIGNED_DB), run make eco2"; exit 1; }
	@test -s $(PATCH_BASE_SPEF_DIR)/slow_1p08V_125C.spef || \
	  { echo "eco: no base sign-off parasitics in $(PATCH_BASE_SPEF_DIR)"; exit 1; }
	@$(eco_env) $(STAGE) 7_func "$(PATCH_BUILD)/7_func.odb" \
	  "$(SIGNED_DB) $(PATCH_CONES) $(PATCH_BASE_SPEF) $(PATCH_INPUTS)" \
	  env ECO_STEP=patch ECO_PREFIX=7 ECO_SOURCE=$(SIGNED_DB) ECO_SPEF_DIR=$(PATCH_BASE_SPEF_DIR)/ \
	  ECO_CONES=$(PATCH_CONES) $(OPENROAD) flow/patch.tcl
	@python3 scripts/eco_frozen_except.py $(PATCH_BUILD)/7_removed.txt signoff/$(DESIGN)_eco.toml --check
	@$(eco_env) $(STAGE) 7_shift "$(PATCH_BUILD)/7_shift.odb" "$(PATCH_BUILD)/7_func.odb $(PATCH_BASE_SPEF) $(PATCH_INPUTS)" \
	  env ECO_STEP=patch_shift ECO_PREFIX=7 ECO_SOURCE=$(PATCH_BUILD)/7_func.odb ECO_SPEF_DIR=$(PATCH_BASE_SPEF_DIR)/ \
	  $(OPENROAD) flow/patch_shift.tcl
	@$(eco_env) $(STAGE) 7_route "$(PATCH_BUILD)/7_route.odb" \
	  "$(SIGNED_DB) $(PATCH_BUILD)/7_func.odb $(PATCH_BUILD)/7_shift.odb $(ECO_INPUTS)" \
	  env ECO_STEP=route ECO_PREFIX=7 ECO_SOURCE=$(SIGNED_DB) $(OPENROAD) flow/eco.tcl
	@$(eco_env) $(STAGE) 7_antenna "$(PATCH_BUILD)/7_eco.odb" "$(PATCH_BUILD)/7_route.odb $(ECO_INPUTS)" \
	  env ECO_STEP=antenna ECO_PREFIX=7 ECO_SOURCE=$(PATCH_BUILD)/7_route.odb $(OPENROAD) flow/eco.tcl
	@grep -h "patch:\|eco:" $(PATCH_BUILD)/logs/7_*.log
	@$(eco_env) $(STAGE) final "$(PATCH_DB) $(PATCH_BUILD)/6_final.def" \
	  "$(PATCH_BUILD)/7_eco.odb $(COMMON) constraints/func.sdc flow/final.tcl" \
	  env FINAL_SOURCE=7_eco $(OPENROAD) flow/final.tcl
	@$(eco_env) $(STAGE) gds "$(PATCH_GDS)" \
	  "$(PATCH_DB) $(PATCH_BUILD)/6_final.def flow/gds.sh flow/gds.py flow/fill.py" \
	  flow/gds.sh

eco-picture: eco-layout
	@$(eco_env) $(STAGE) picture_final "$(PATCH_BUILD)/$(DESIGN)_eco.png" \
	  "$(PATCH_DB) flow/picture.tcl flow/picture_eco.sh flow/picture_eco.py" \
	  env PICTURE_DB=$(PATCH_DB) PICTURE=$(PATCH_BUILD)/$(DESIGN)_eco.png PICTURE_MARK=eco_ flow/picture_eco.sh

eco-signoff: eco-layout
	signoff run signoff/$(DESIGN)_eco.toml --record --out $(PATCH_SIGNOFF_OUT)

# our own checks on the ECO layout, against its own sign-off parasitics
PATCH_OWN_BUILD := build/own_checks_eco
PATCH_OWN_SPEF_DIR ?= $(wildcard $(PATCH_SIGNOFF_OUT)/parasitics)
PATCH_OWN_SLOW_SPEF = $(if $(PATCH_OWN_SPEF_DIR),$(PATCH_OWN_SPEF_DIR)/slow_1p08V_125C.spef,$(PATCH_OWN_BUILD)/parasitics/slow.spef)

eco-own-checks:
	scripts/own_checks.sh $(PATCH_DB) $(PATCH_GDS) $(PATCH_OWN_BUILD) $(PATCH_OWN_SPEF_DIR)

eco-own-checks-faults:
	scripts/own_checks_faults.sh $(PATCH_DB) $(PATCH_GDS) $(PATCH_OWN_SLOW_SPEF) $(PATCH_OWN_BUILD)/faults

# CI: the patched copy's function checks
ci-eco: eco-source
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci-eco

# hand-off views and their read-back check of the ECO layout (release 1.2)
PATCH_HANDOFF_ARGS = SIGNED_DB=$(PATCH_DB) SIGNED_GDS=$(PATCH_GDS) \
	HANDOFF_SPEF_DIR=$(PATCH_SIGNOFF_OUT)/parasitics HANDOFF_RUN=015

.PHONY: eco-handoff eco-handoff-check
eco-handoff:
	$(MAKE) handoff $(PATCH_HANDOFF_ARGS)

eco-handoff-check:
	$(MAKE) handoff-check $(PATCH_HANDOFF_ARGS)
