NETLIST = $(BUILD)/synth/$(TOP).synth.v
SDC_FILE = constraints/jwg.sdc
OPENROAD = openroad -no_splash -exit
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD)
STAGE_TIME = /usr/bin/time -f "%e s elapsed, %M kB peak"
LEVEL_SETTINGS = flow/levels/$(LEVEL).tcl

export RESULTS_DIR = $(abspath $(BUILD))
export NETLIST
export SDC_FILE
export THREADS

# a stage reruns only when the checksums of its inputs change: its scripts, netlist or constraints, the
# thread count or the previous stage's database.
stage_inputs_floorplan = flow/setup.tcl $(LEVEL_SETTINGS) flow/floorplan.tcl $(NETLIST)
stage_inputs_scan = flow/setup.tcl $(LEVEL_SETTINGS) flow/scan.tcl $(BUILD)/floorplan.odb
stage_inputs_pdn = flow/setup.tcl $(LEVEL_SETTINGS) flow/pdn.tcl $(BUILD)/scan.odb
stage_inputs_place = flow/setup.tcl $(LEVEL_SETTINGS) flow/place.tcl flow/scan_stitch.tcl flow/buffer_trees.tcl $(BUILD)/pdn.odb $(SDC_FILE)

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

# an ECO level has no placement stage, so its check reads the final layout
FLOORPLAN_DEF = $(if $(ECO),$(BUILD)/final/$(LEVEL).final.def,$(BUILD)/place.def)
check-floorplan: $(if $(ECO),$(BUILD)/final/$(LEVEL).final.def,$(BUILD)/place.odb)
	@mkdir -p $(BUILD)/reports
	CHECK_DEF=$(FLOORPLAN_DEF) CHECK_CHAINS=$(BUILD)/scan_chains.tsv \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/reports/check_floorplan.txt; \
	  exit $${PIPESTATUS[0]}

# netlist for equivalence
$(BUILD)/place/$(LEVEL).place.v: $(BUILD)/place.odb
	@mkdir -p $(@D)
	cp $(BUILD)/place.v $@

# clock tree, routing and hand-off views
stage_inputs_cts = flow/setup.tcl $(LEVEL_SETTINGS) flow/cts.tcl $(BUILD)/place.odb $(SDC_FILE)
stage_inputs_route = flow/setup.tcl $(LEVEL_SETTINGS) flow/route.tcl $(BUILD)/cts.odb $(SDC_FILE)
stage_inputs_eco = flow/setup.tcl $(LEVEL_SETTINGS) flow/eco.tcl flow/extract.tcl $(BUILD)/route.odb $(SDC_FILE)
stage_inputs_final = flow/setup.tcl $(LEVEL_SETTINGS) flow/final.tcl $(BUILD)/eco.odb $(SDC_FILE)
FINAL_DIR = $(BUILD)/final
FINAL_CORNERS = slow typ fast
ECO_SPEF = $(FINAL_CORNERS:%=$(BUILD)/eco/route.%.spef)
FINAL_MODES = func shift
FINAL_LAYOUT = $(LEVEL).final.def $(LEVEL).lef $(LEVEL).final.v $(LEVEL).final.logic.v $(LEVEL).final.pg.v
FINAL_LIBERTY = $(foreach mode,$(FINAL_MODES),$(FINAL_CORNERS:%=$(LEVEL)_$(mode)_%.lib))
FINAL_VIEWS = $(FINAL_LAYOUT) $(LEVEL).final.gds $(LEVEL).sdc $(FINAL_CORNERS:%=$(LEVEL).%.spef) $(FINAL_LIBERTY) \
  $(FINAL_MODES:%=$(LEVEL).%.sdc)

.PHONY: cts route eco final clock-check

cts: $(BUILD)/cts.odb $(BUILD)/cts.png
route: $(BUILD)/route.odb $(BUILD)/route.png
eco: $(BUILD)/eco.odb
final: $(addprefix $(FINAL_DIR)/,$(FINAL_VIEWS))
	@ls -l $^

$(BUILD)/cts.sum: FORCE | $(BUILD)/place.odb
$(BUILD)/route.sum: FORCE | $(BUILD)/cts.odb
ifeq ($(ECO),)
$(BUILD)/eco.sum: FORCE | $(BUILD)/route.odb $(ECO_SPEF)
endif
$(BUILD)/final.sum: FORCE | $(BUILD)/eco.odb

$(BUILD)/cts.png $(BUILD)/route.png: PICTURE_SUPPLY = 0

# the final stage writes the DEF, the netlists, the abstract and the constraints of the timing views beside its
# database
$(addprefix $(FINAL_DIR)/,$(FINAL_LAYOUT)) $(BUILD)/views.sdc: $(BUILD)/final.odb
	@test -s $@

# sign-off's extraction of the routed layout, for the repairs of the last stage
# the parasitics follow from the routed layout and the extraction script, which the stage's checksum holds
$(ECO_SPEF) &: $(BUILD)/route.odb flow/extract.tcl
	@mkdir -p $(BUILD)/eco
	set -o pipefail; EXTRACT_DEF=$(BUILD)/route.def EXTRACT_PREFIX=$(BUILD)/eco/route $(STAGE_TIME) \
	  -o $(BUILD)/logs/extract_route.time $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/extract_route.log
	@cat $(BUILD)/logs/extract_route.time

# parasitics of the three RC corners
# the extraction runs in OpenROAD, with the engine and rules of sign-off (tools/README.rst)
$(FINAL_CORNERS:%=$(FINAL_DIR)/$(LEVEL).%.spef) &: $(FINAL_DIR)/$(LEVEL).final.def flow/extract.tcl
	set -o pipefail; EXTRACT_DEF=$< EXTRACT_PREFIX=$(FINAL_DIR)/$(LEVEL) $(STAGE_TIME) -o $(BUILD)/logs/extract.time \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/extract.log
	@cat $(BUILD)/logs/extract.time

# each timing view, one per mode and corner, is written in a session of its own
define liberty_view
$(FINAL_DIR)/$(LEVEL)_$(1)_$(2).lib: $(BUILD)/final.odb $(FINAL_DIR)/$(LEVEL).$(2).spef $(BUILD)/views.sdc flow/views.tcl
	set -o pipefail; VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(STAGE_TIME) -o $(BUILD)/logs/views_$(1)_$(2).time \
	  $$(PNR) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_$(1)_$(2).log
	@cat $(BUILD)/logs/views_$(1)_$(2).time
endef
$(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),$(eval $(call liberty_view,$(mode),$(corner)))))

# constraints of each mode, read in a session of that mode and written out whole
# a written file must not source another file or name a path of the machine that built it
SDC_MACHINE_PATTERN = (^|[[:space:];{[])source[[:space:]]|(^|[[:space:]"{])/[[:alnum:]_.-]+/
$(FINAL_MODES:%=$(FINAL_DIR)/$(LEVEL).%.sdc): $(FINAL_DIR)/$(LEVEL).%.sdc: $(BUILD)/final.odb $(FINAL_DIR)/$(LEVEL).slow.spef \
    $(FINAL_DIR)/$(LEVEL).fast.spef $(SDC_FILE) flow/setup.tcl $(LEVEL_SETTINGS) flow/modes.tcl
	set -o pipefail; VIEW_MODE=$* $(STAGE_TIME) -o $(BUILD)/logs/sdc_$*.time $(PNR) flow/modes.tcl 2>&1 \
	  | tee $(BUILD)/logs/sdc_$*.log
	@cat $(BUILD)/logs/sdc_$*.time
	@if grep -n -E '$(SDC_MACHINE_PATTERN)' $@; then echo "$@ sources a file or names a path of this machine"; \
	  rm -f $@; exit 1; fi

$(FINAL_DIR)/$(LEVEL).sdc: $(FINAL_DIR)/$(LEVEL).func.sdc
	cp $< $@

$(FINAL_DIR)/$(LEVEL).final.gds: $(FINAL_DIR)/$(LEVEL).final.def flow/merge_gds.py
	set -o pipefail; $(STAGE_TIME) -o $(BUILD)/logs/gds.time klayout -zz -rd design=$(TOP) -rd def_file=$< \
	  -rd gds_file=$@ -r flow/merge_gds.py 2>&1 | tee $(BUILD)/logs/gds.log
	@cat $(BUILD)/logs/gds.time

# insertion delay and skew of the clk tree on the routed layout
clock-check: $(FINAL_DIR)/$(LEVEL).final.def $(FINAL_DIR)/$(LEVEL).slow.spef
	CLOCK_DEF=$(FINAL_DIR)/$(LEVEL).final.def CLOCK_SPEF=$(FINAL_DIR)/$(LEVEL).slow.spef CLOCK_SDC=$(SDC_FILE) \
	  $(OPENROAD) scripts/clock_tree.tcl 2>&1 | tee $(BUILD)/reports/clock_tree.txt; exit $${PIPESTATUS[0]}

# slew at every pin of the clock trees, at each corner and mode, against the constraints' clock path limit
CLOCK_SLEW_LIMIT_NS ?= $(shell awk '/^[[:space:]]*set_max_transition/ && /-clock_path/ {for (i = 2; i <= NF; i++) if ($$i ~ /^[0-9.]+$$/) {print $$i; exit}}' $(SDC_FILE))
CLOCK_SLEW_RUNS := $(foreach corner,slow typ fast,$(foreach mode,func shift,clock-slew-$(corner)-$(mode)))

.PHONY: clock-slew $(CLOCK_SLEW_RUNS)
clock-slew: $(CLOCK_SLEW_RUNS)

$(CLOCK_SLEW_RUNS): clock-slew-%: $(FINAL_DIR)/$(LEVEL).final.def $(FINAL_CORNERS:%=$(FINAL_DIR)/$(LEVEL).%.spef)
	@mkdir -p $(BUILD)/reports
	@corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); \
	CLOCK_DEF=$< CLOCK_SPEF=$(FINAL_DIR)/$(LEVEL).$$corner.spef CLOCK_SDC=$(SDC_FILE) CLOCK_CORNER=$$corner JWG_MODE=$$mode \
	  CLOCK_SLEW_LIMIT_NS=$(CLOCK_SLEW_LIMIT_NS) $(OPENROAD) scripts/clock_slew.tcl > $(BUILD)/reports/clock_slew_$*.txt 2>&1; \
	status=$$?; grep -E '^(clock slew|FAIL|pass)' $(BUILD)/reports/clock_slew_$*.txt; exit $$status

# buffers and inverters that the flow added, by the net they serve, after placement, routing and the last stage
BUFFER_STAGES := $(if $(ECO),final,place route final)

.PHONY: buffer-classes
buffer-classes: $(FINAL_DIR)/$(LEVEL).final.def
	@mkdir -p $(BUILD)/reports
	@for stage in $(BUFFER_STAGES); do \
	  loaded=$$([ $$stage = final ] && echo 1 || echo 0); \
	  BUFFER_LAYOUT=$(BUILD)/$$stage.def BUFFER_SYNTH_NETLIST=$(NETLIST) BUFFER_ALL_LOADED=$$loaded \
	    $(OPENROAD) scripts/buffer_classes.tcl \
	    > $(BUILD)/reports/buffer_classes_$$stage.txt 2>&1 || { tail -n 3 $(BUILD)/reports/buffer_classes_$$stage.txt; exit 1; }; \
	  grep -v '^\[' $(BUILD)/reports/buffer_classes_$$stage.txt; \
	done
