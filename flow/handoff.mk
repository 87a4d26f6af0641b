# hand-off views of the signed-off layout: netlist, LEF abstract, Liberty and
# SPEF at each corner, GDS and SDC, the pad table, flat pad-to-pad timing,
# clock insertion and skew, the flop order of each scan chain and the spare
# cells. SIGNED_DB, SIGNED_GDS and HANDOFF_SPEF_DIR select the layout and its
# sign-off parasitics, and HANDOFF_RUN names its run record.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_SPEF_DIR ?= $(SIGNOFF_OUT)/full/parasitics
HANDOFF_RUN ?= 034
HANDOFF_EXCERPT := runs/excerpts/$(HANDOFF_RUN)-handoff-timing.txt
HANDOFF_OPENROAD := env FLOW_THREADS=1 openroad -no_init -no_splash -threads 1 -exit
HANDOFF_DIE := $(shell awk '/^set die_size/ {print $$3}' flow/settings/floorplan.tcl)
HANDOFF_CHAINS := $(shell awk '/^set scan_chains/ {for (chain = 0; chain < $$3; chain++) print chain}' flow/settings/scan.tcl)

HANDOFF_SPEF_slow := $(HANDOFF_SPEF_DIR)/slow_1p08V_125C.spef
HANDOFF_SPEF_typ := $(HANDOFF_SPEF_DIR)/typ_1p20V_25C.spef
HANDOFF_SPEF_fast := $(HANDOFF_SPEF_DIR)/fast_1p32V_m40C.spef

HANDOFF_VIEWS := $(foreach corner,slow typ fast,$(HANDOFF)/$(DESIGN).$(corner).lib) \
	$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).gds \
	$(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc
HANDOFF_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF)/timing/$(mode)_$(corner).rpt))
HANDOFF_CLOCKS := $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF_WORK)/clock_tree/$(mode)_$(corner).log))
HANDOFF_SCAN := $(foreach chain,$(HANDOFF_CHAINS),$(HANDOFF)/scan_chain_$(chain).txt)
HANDOFF_TABLES := $(HANDOFF)/pads.csv $(HANDOFF)/clock_tree.csv doc/handoff_pads.rst doc/handoff_clock_tree.rst \
	doc/handoff_timing.rst
HANDOFF_SPARES := $(HANDOFF)/spares.csv doc/handoff_spares.rst

mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

.PHONY: handoff handoff-check handoff-check-faults
.SECONDEXPANSION:

handoff: $(HANDOFF_VIEWS) $(HANDOFF_TIMING) $(HANDOFF_TABLES) $(HANDOFF_SPARES) $(HANDOFF_SCAN) \
		doc/handoff_gds.rst $(HANDOFF_EXCERPT)
	@grep -h "^handoff_timing" $(HANDOFF_WORK)/logs/timing_*.log
	@grep -h "^handoff_scan_chains" $(HANDOFF_WORK)/logs/scan_chains.log
	@grep -h "^handoff_spares" $(HANDOFF_WORK)/logs/spares.log
	@cat $(HANDOFF_WORK)/logs/tables.log

# Liberty model and SPEF of one corner; the typical session also writes the
# netlist and the LEF abstract.
$(HANDOFF)/$(DESIGN).%.lib: $(SIGNED_DB) $$(HANDOFF_SPEF_$$*) flow/handoff.tcl constraints/func.sdc
	mkdir -p $(HANDOFF_WORK)/logs
	env HANDOFF_DB=$(SIGNED_DB) HANDOFF_SPEF=$(HANDOFF_SPEF_$*) HANDOFF_DIR=$(HANDOFF) \
	  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_CORNER=$* \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_WORK)/logs/views_$*.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/logs/views_$*.log; exit 1; }

$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).lef: $(HANDOFF)/$(DESIGN).typ.lib
	test -s $@

$(HANDOFF)/$(DESIGN).gds: $(SIGNED_GDS)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	mkdir -p $(HANDOFF)
	cp $< $@

# flop order of each scan chain, traced on the final database
$(HANDOFF_SCAN) &: $(SIGNED_DB) flow/settings/scan.tcl scripts/handoff_scan_chains.tcl
	mkdir -p $(HANDOFF_WORK)/logs
	env CHECK_DB=$(SIGNED_DB) HANDOFF_SCAN_DIR=$(HANDOFF) \
	  $(HANDOFF_OPENROAD) scripts/handoff_scan_chains.tcl > $(HANDOFF_WORK)/logs/scan_chains.log 2>&1 || \
	  { tail -3 $(HANDOFF_WORK)/logs/scan_chains.log; exit 1; }

# flat pad-to-pad timing of one mode at one corner
$(HANDOFF)/timing/%.rpt: $(SIGNED_DB) $$(HANDOFF_SPEF_$$(call corner_of,$$*)) constraints/$$(call mode_of,$$*).sdc \
		scripts/handoff_timing.tcl scripts/timing_view.tcl
	mkdir -p $(HANDOFF_WORK)/logs
	env CHECK_DB=$(SIGNED_DB) CHECK_MODE=$(call mode_of,$*) CHECK_CORNER=$(call corner_of,$*) \
	  CHECK_SPEF=$(HANDOFF_SPEF_$(call corner_of,$*)) HANDOFF_TIMING_DIR=$(HANDOFF)/timing HANDOFF_WORK=$(HANDOFF_WORK) \
	  $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl > $(HANDOFF_WORK)/logs/timing_$*.log 2>&1 || \
	  { tail -3 $(HANDOFF_WORK)/logs/timing_$*.log; exit 1; }

# Insertion delay and skew of one mode at one corner. The script exits with
# an error when a figure is over its limit, so the table step reads its
# verdict instead and fails only where the figures are missing.
$(HANDOFF_WORK)/clock_tree/%.log: $(SIGNED_DB) $$(HANDOFF_SPEF_$$(call corner_of,$$*)) \
		constraints/$$(call mode_of,$$*).sdc scripts/clock_tree.tcl scripts/timing_view.tcl
	mkdir -p $(HANDOFF_WORK)/clock_tree
	env CHECK_DB=$(SIGNED_DB) CHECK_MODE=$(call mode_of,$*) CHECK_CORNER=$(call corner_of,$*) \
	  CHECK_SPEF=$(HANDOFF_SPEF_$(call corner_of,$*)) \
	  $(HANDOFF_OPENROAD) scripts/clock_tree.tcl > $@ 2>&1 || true

$(HANDOFF_WORK)/pads_layout.csv: $(SIGNED_DB) flow/settings/floorplan.tcl scripts/handoff_pads.tcl
	mkdir -p $(HANDOFF_WORK)/logs
	env CHECK_DB=$(SIGNED_DB) HANDOFF_PADS=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_pads.tcl > $(HANDOFF_WORK)/logs/pads.log 2>&1 || \
	  { grep -A70 "^  pin\|handoff_pads" $(HANDOFF_WORK)/logs/pads.log | tail -20; rm -f $@; exit 1; }

# pad table and clock tree table, as CSV and as the documents' include files
$(HANDOFF_TABLES) &: $(HANDOFF_WORK)/pads_layout.csv $(HANDOFF_TIMING) $(HANDOFF_CLOCKS) scripts/handoff_tables.py
	scripts/handoff_tables.py $(HANDOFF_RUN) $(HANDOFF_WORK) $(HANDOFF)/timing $(HANDOFF) doc \
	  | tee $(HANDOFF_WORK)/logs/tables.log
	@grep -q "^handoff_tables: written" $(HANDOFF_WORK)/logs/tables.log

# every spare cell with its island and place, for metal-only ECOs
$(HANDOFF_SPARES) &: $(SIGNED_DB) flow/settings/scan.tcl flow/settings/spares.tcl scripts/handoff_spares.tcl
	mkdir -p $(HANDOFF_WORK)/logs
	env CHECK_DB=$(SIGNED_DB) HANDOFF_SPARES_CSV=$(HANDOFF)/spares.csv HANDOFF_SPARES_DOC=doc/handoff_spares.rst \
	  $(HANDOFF_OPENROAD) scripts/handoff_spares.tcl > $(HANDOFF_WORK)/logs/spares.log 2>&1 || \
	  { tail -3 $(HANDOFF_WORK)/logs/spares.log; exit 1; }

doc/handoff_gds.rst: $(HANDOFF)/$(DESIGN).gds scripts/handoff_gds.py
	$(PYTHON_EXE) scripts/handoff_gds.py $< $(DESIGN) $(HANDOFF_DIE) $(HANDOFF_RUN) $@

$(HANDOFF_EXCERPT): $(HANDOFF_TIMING) scripts/handoff_excerpt.py scripts/timing_excerpt.py
	scripts/handoff_excerpt.py $(HANDOFF_RUN) $(HANDOFF_TIMING) > $@.tmp
	mv $@.tmp $@

# The views read back as a user reads them, and the check once on each
# damaged copy.
handoff-check:
	scripts/handoff_check.sh $(HANDOFF) $(HANDOFF_WORK)/check

handoff-check-faults:
	scripts/handoff_check_faults.sh $(HANDOFF) $(HANDOFF_WORK)/faults
