NETLIST ?= $(BUILD)/synth/jwg.synth.v
SDC_FILE ?= constraints/jwg.sdc
OPENROAD = openroad -no_splash -exit
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD)
STAGE_TIME = /usr/bin/time -f "%e s elapsed, %M kB peak"

export RESULTS_DIR = $(abspath $(BUILD))
export NETLIST
export SDC_FILE
export THREADS

# a stage reruns only when the checksums of its inputs change: its scripts, netlist or constraints, the
# thread count or the previous stage's database.
stage_inputs_floorplan = flow/setup.tcl flow/floorplan.tcl $(NETLIST)
stage_inputs_scan = flow/setup.tcl flow/scan.tcl $(BUILD)/floorplan.odb
stage_inputs_pdn = flow/setup.tcl flow/pdn.tcl $(BUILD)/scan.odb
stage_inputs_place = flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl $(BUILD)/pdn.odb $(SDC_FILE)

.PHONY: floorplan scan pdn place check-floorplan FORCE

floorplan: $(BUILD)/floorplan.odb $(BUILD)/floorplan.png
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb $(BUILD)/pdn.png
place: $(BUILD)/place.odb $(BUILD)/place.png

$(BUILD)/floorplan.sum: FORCE | $(NETLIST)
$(BUILD)/scan.sum: FORCE | $(BUILD)/floorplan.odb
$(BUILD)/pdn.sum: FORCE | $(BUILD)/scan.odb
$(BUILD)/place.sum: FORCE | $(BUILD)/pdn.odb

$(BUILD)/%.sum:
	@mkdir -p $(@D)
	@{ sha256sum $(stage_inputs_$*) && echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%.odb: $(BUILD)/%.sum
	@mkdir -p $(BUILD)/logs
	set -o pipefail; $(STAGE_TIME) -o $(BUILD)/logs/$*.time $(PNR) flow/$*.tcl 2>&1 | tee $(BUILD)/logs/$*.log
	@cat $(BUILD)/logs/$*.time

$(BUILD)/floorplan.png $(BUILD)/place.png: PICTURE_SUPPLY = 0
$(BUILD)/pdn.png: PICTURE_SUPPLY = 1
$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ PICTURE_SUPPLY=$(PICTURE_SUPPLY) \
	  $(PICTURE) flow/picture.tcl > $(BUILD)/logs/$*_picture.log 2>&1

check-floorplan: $(BUILD)/place.odb
	CHECK_DEF=$(BUILD)/place.def CHECK_CHAINS=$(BUILD)/scan_chains.tsv \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/reports/check_floorplan.txt; \
	  exit $${PIPESTATUS[0]}

# netlist for equivalence
$(BUILD)/place/jwg.place.v: $(BUILD)/place.odb
	@mkdir -p $(@D)
	cp $(BUILD)/place.v $@

# clock tree, routing and hand-off views
stage_inputs_cts = flow/setup.tcl flow/cts.tcl $(BUILD)/place.odb $(SDC_FILE)
stage_inputs_route = flow/setup.tcl flow/route.tcl $(BUILD)/cts.odb $(SDC_FILE)
stage_inputs_eco = flow/setup.tcl flow/eco.tcl $(BUILD)/route.odb $(SDC_FILE)
stage_inputs_final = flow/setup.tcl flow/final.tcl $(BUILD)/eco.odb $(SDC_FILE)
FINAL_DIR = $(BUILD)/final

.PHONY: cts route eco final clock-check

cts: $(BUILD)/cts.odb $(BUILD)/cts.png
route: $(BUILD)/route.odb $(BUILD)/route.png
eco: $(BUILD)/eco.odb
final: $(FINAL_DIR)/jwg.final.def $(FINAL_DIR)/jwg.final.gds $(FINAL_DIR)/jwg_slow.lib $(FINAL_DIR)/jwg_fast.lib

$(BUILD)/cts.sum: FORCE | $(BUILD)/place.odb
$(BUILD)/route.sum: FORCE | $(BUILD)/cts.odb
$(BUILD)/eco.sum: FORCE | $(BUILD)/route.odb
$(BUILD)/final.sum: FORCE | $(BUILD)/eco.odb

$(BUILD)/cts.png $(BUILD)/route.png: PICTURE_SUPPLY = 0

# the final stage writes the DEF, netlists, abstract, constraints and parasitics beside its database
$(FINAL_DIR)/jwg.final.def: $(BUILD)/final.odb
	@test -s $@

# each timing view is written in a session of its own
$(FINAL_DIR)/jwg_%.lib: $(BUILD)/final.odb flow/views.tcl
	set -o pipefail; VIEW_CORNER=$* $(STAGE_TIME) -o $(BUILD)/logs/views_$*.time $(PNR) flow/views.tcl 2>&1 \
	  | tee $(BUILD)/logs/views_$*.log
	@cat $(BUILD)/logs/views_$*.time

$(FINAL_DIR)/jwg.final.gds: $(FINAL_DIR)/jwg.final.def flow/merge_gds.py
	set -o pipefail; $(STAGE_TIME) -o $(BUILD)/logs/gds.time klayout -zz -rd design=jwg -rd def_file=$< \
	  -rd gds_file=$@ -r flow/merge_gds.py 2>&1 | tee $(BUILD)/logs/gds.log
	@cat $(BUILD)/logs/gds.time

# insertion delay and skew of the clk tree on the routed layout
clock-check: $(FINAL_DIR)/jwg.final.def
	CLOCK_DEF=$(FINAL_DIR)/jwg.final.def CLOCK_SPEF=$(FINAL_DIR)/jwg.slow.spef CLOCK_SDC=$(SDC_FILE) \
	  $(OPENROAD) scripts/clock_tree.tcl 2>&1 | tee $(BUILD)/reports/clock_tree.txt; exit $${PIPESTATUS[0]}
