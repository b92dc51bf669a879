# functional ECO levels
# the frozen sources are copied under the level's build folder and patched there. the ECO's stages start from the
# base level's final database, which the base level's own build makes.
ifneq ($(ECO),)
ECO_DIR := eco/$(ECO)
# the routing, splice and finish steps of ECO 1 serve the later ECOs as well
ECO_STEP_DIR := eco/eco1
ECO_PATCHES := $(foreach eco,$(ECOS),$(sort $(wildcard eco/$(eco)/*.patch)))
ECO_FROZEN := $(sort $(wildcard rtl/* model/* tb/* tests/cases/*))
ECO_SOURCES := $(BUILD)/src/rtl/files.f
ECO_BASE_BUILD := build/$(BASE_LEVEL)
ECO_WORK := $(BUILD)/eco

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)

# the copy is made again only when a patch or a frozen file changes in content
$(BUILD)/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ECO_FROZEN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCES): $(BUILD)/src.sum
	rm -rf $(BUILD)/src
	mkdir -p $(BUILD)/src/tests
	cp -r rtl model tb $(BUILD)/src/
	cp -r tests/cases $(BUILD)/src/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(BUILD)/src < $$patch || exit 1; done
	touch $@

# synthesis of the patched copy with the base level's script and settings, the reference of equivalence
$(SYNTH_NETLIST): $(ECO_SOURCES)

# patch, placement, clock, reset and scan enable leaves, chains
stage_inputs_eco_edit = flow/setup.tcl $(LEVEL_SETTINGS) $(ECO_DIR)/eco.tcl $(ECO_BASE_BUILD)/final.odb \
  $(ECO_BASE_BUILD)/scan_chains.tsv
$(BUILD)/eco_edit.sum: FORCE | $(ECO_BASE_BUILD)/final.odb

$(ECO_WORK)/patched.def $(ECO_WORK)/changed_nets.txt $(BUILD)/scan_chains.tsv &: $(BUILD)/eco_edit.sum
	@mkdir -p $(BUILD)/logs
	set -o pipefail; ECO_BASE=$(ECO_BASE_BUILD)/final.odb ECO_BASE_CHAINS=$(ECO_BASE_BUILD)/scan_chains.tsv \
	  $(STAGE_TIME) -o $(BUILD)/logs/eco_edit.time $(PNR) $(ECO_DIR)/eco.tcl 2>&1 | tee $(BUILD)/logs/eco_edit.log
	@cat $(BUILD)/logs/eco_edit.time

# the changed nets, routed with every other net held, and spliced into the patched layout
$(ECO_WORK)/routed.def: $(ECO_WORK)/patched.def $(ECO_WORK)/changed_nets.txt $(ECO_STEP_DIR)/route.tcl
	set -o pipefail; $(STAGE_TIME) -o $(BUILD)/logs/eco_route.time $(PNR) $(ECO_STEP_DIR)/route.tcl 2>&1 \
	  | tee $(BUILD)/logs/eco_route.log
	@cat $(BUILD)/logs/eco_route.time

$(ECO_WORK)/spliced.def: $(ECO_WORK)/routed.def $(ECO_WORK)/patched.def $(ECO_WORK)/changed_nets.txt \
    $(ECO_STEP_DIR)/splice.py
	python3 -B $(ECO_STEP_DIR)/splice.py $(ECO_WORK)/patched.def $(ECO_WORK)/routed.def $(ECO_WORK)/changed_nets.txt $@

# extraction and timing of both modes at both corners
ECO_SPLICED_SPEF := $(FINAL_CORNERS:%=$(ECO_WORK)/spliced.%.spef)
$(ECO_SPLICED_SPEF) &: $(ECO_WORK)/spliced.def flow/extract.tcl
	set -o pipefail; EXTRACT_DEF=$< EXTRACT_PREFIX=$(ECO_WORK)/spliced $(OPENROAD) flow/extract.tcl 2>&1 \
	  | tee $(BUILD)/logs/eco_extract.log

$(ECO_WORK)/timing_%.tsv: $(ECO_WORK)/spliced.def $(ECO_SPLICED_SPEF) $(ECO_DIR)/timing.tcl $(SDC_FILE)
	set -o pipefail; JWG_MODE=$* $(PNR) $(ECO_DIR)/timing.tcl 2>&1 | tee $(BUILD)/logs/eco_timing_$*.log

# the ECO level's last stage before the final one
stage_inputs_eco = flow/setup.tcl $(LEVEL_SETTINGS) $(ECO_STEP_DIR)/finish.tcl $(ECO_WORK)/spliced.def \
  $(ECO_WORK)/timing_func.tsv $(ECO_WORK)/timing_shift.tsv
$(BUILD)/eco.sum: FORCE | $(ECO_WORK)/timing_func.tsv $(ECO_WORK)/timing_shift.tsv

$(BUILD)/eco.odb: $(BUILD)/eco.sum
	set -o pipefail; $(STAGE_TIME) -o $(BUILD)/logs/eco.time $(PNR) $(ECO_STEP_DIR)/finish.tcl 2>&1 \
	  | tee $(BUILD)/logs/eco.log
	@cat $(BUILD)/logs/eco.time
endif
