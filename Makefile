# Dazhou-JWG block build
#   make bench       testbench runs on the RTL (sign-off groups lock, design, bench)
#   make synth       synthesis at the slow corner
#   make place       floorplan, grid, scan, placement
#   make ci          what continuous integration runs, for both levels
#   make signoff     every level from a clean checkout, then the sign-off command and the project's checks
# LEVEL=jwg4 selects the four-source derivative; the block jwg is the default.

SHELL := /bin/bash
ROOT := $(CURDIR)
THREADS ?= 8
PYTHON_EXE ?= /opt/eda/bin/python3

# levels
# the block at three sources and its derivative, a wrapper that sets four. a functional ECO level starts from the
# final database of the level below it and carries every patch up to its own.
BASE_LEVELS := jwg jwg4
ECO_LEVELS := jwg_eco1 jwg4_eco1 jwg_eco2 jwg4_eco2
LEVELS := $(BASE_LEVELS) $(ECO_LEVELS)
LEVEL ?= jwg
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is '$(LEVEL)', not one of $(LEVELS))
endif
BUILD := build/$(LEVEL)
BASE_LEVEL_jwg_eco1 := jwg
BASE_LEVEL_jwg4_eco1 := jwg4
BASE_LEVEL_jwg_eco2 := jwg_eco1
BASE_LEVEL_jwg4_eco2 := jwg4_eco1
BASE_LEVEL := $(or $(BASE_LEVEL_$(LEVEL)),$(LEVEL))
DESIGN_LEVEL := $(if $(filter jwg4 jwg4_%,$(LEVEL)),jwg4,jwg)
ECOS_jwg_eco1 := eco1
ECOS_jwg4_eco1 := eco1
ECOS_jwg_eco2 := eco1 eco2
ECOS_jwg4_eco2 := eco1 eco2
ECOS := $(ECOS_$(LEVEL))
ECO := $(lastword $(ECOS))
TOP := $(DESIGN_LEVEL)
NUM_SOURCES_jwg := 3
NUM_SOURCES_jwg4 := 4
NUM_SOURCES := $(NUM_SOURCES_$(DESIGN_LEVEL))
LEVEL_PARAMETERS_jwg := NUM_SOURCES=3
LEVEL_PARAMETERS := $(LEVEL_PARAMETERS_$(DESIGN_LEVEL))
# an ECO level reads the patched copy of the frozen sources under its build folder
SOURCE_DIR := $(if $(ECO),$(BUILD)/src/,)
RTL_LIST := $(SOURCE_DIR)rtl/files.f
LEVEL_RTL_jwg4 := rtl/jwg4.sv
LEVEL_RTL := $(addprefix $(SOURCE_DIR),$(LEVEL_RTL_$(DESIGN_LEVEL)))
DESIGN_FILE_jwg := design.json
DESIGN_FILE_jwg4 := designs/jwg4.json
DESIGN_FILE_jwg_eco1 := designs/jwg_eco1.json
DESIGN_FILE_jwg4_eco1 := designs/jwg4_eco1.json
DESIGN_FILE_jwg_eco2 := designs/jwg_eco2.json
DESIGN_FILE_jwg4_eco2 := designs/jwg4_eco2.json
DESIGN_FILE := $(DESIGN_FILE_$(LEVEL))
LEVEL_DEFINES := -DJWG_TOP=$(TOP) -DJWG_SOURCES=$(NUM_SOURCES)
export FLOW_LEVEL := $(LEVEL)

include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk
include eco/eco.mk
include scripts/liberty.mk
include tools/xcheck.mk
include tools/scan.mk
include tools/access.mk

.PHONY: bench early check-floorplan ci ci-bench ci-flow ci-xcheck ci-equiv ci-early ci-floorplan signoff signoff-level clean

bench: $(if $(ECO),eco-sources)
	signoff run signoff/$(LEVEL).toml --only lock,design,bench

clean:
	rm -rf $(BUILD) build/signoff

# continuous integration
# an ECO level has no flow of its own before its base level's final database, so it runs the testbench groups only.
# the ECO 1 levels are left to make signoff, since the ECO 2 levels' copies carry ECO 1's patches as well.
CI_LEVELS := $(BASE_LEVELS) jwg_eco2 jwg4_eco2
CI_STEPS := bench xcheck flow equiv early floorplan
CI_ECO_STEPS := bench

ci:
	@passed=0; failed=0; \
	for level in $(CI_LEVELS); do \
	  mkdir -p build/$$level/ci; \
	  case " $(ECO_LEVELS) " in *" $$level "*) steps="$(CI_ECO_STEPS)";; *) steps="$(CI_STEPS)";; esac; \
	  for step in $$steps; do \
	    log=build/$$level/ci/$$step.log; \
	    if $(MAKE) --no-print-directory LEVEL=$$level ci-$$step > $$log 2>&1; then \
	      passed=$$((passed + 1)); echo "ci: $$level $$step passed"; \
	    else \
	      failed=$$((failed + 1)); echo "ci: $$level $$step FAILED"; tail -n 25 $$log; \
	    fi; \
	  done; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-xcheck: xcheck
ci-equiv: equiv
ci-early: early
ci-floorplan: check-floorplan

ci-bench: $(if $(ECO),eco-sources)
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants -j 8

ci-flow: place

early: $(BUILD)/place.def
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/place.def

# layout overview, the block's for the README and the derivative's beside its documents
# the layout view holds too many shades for a small PNG, so the picture is reduced to 48 colours
DOC_DIR_jwg := doc
DOC_DIR_jwg4 := doc/jwg4
DOC_DIR_jwg_eco1 := doc/eco1
DOC_DIR_jwg4_eco1 := doc/eco1/jwg4
DOC_DIR_jwg_eco2 := doc/eco2
DOC_DIR_jwg4_eco2 := doc/eco2/jwg4
DOC_DIR := $(DOC_DIR_$(LEVEL))
PICTURE_FILE := $(DOC_DIR)/layout.png

.PHONY: picture
picture: $(PICTURE_FILE)

$(PICTURE_FILE): $(BUILD)/final/$(LEVEL).final.def flow/overview.tcl
	@mkdir -p $(BUILD)/logs
	PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/layout_overview.png \
	  $(PICTURE) -gui flow/overview.tcl > $(BUILD)/logs/readme_picture.log 2>&1
	@mkdir -p $(@D)
	magick $(BUILD)/layout_overview.png +dither -colors 48 -strip $@

# the area around the cells of a functional ECO, its cells in red and its routed nets in yellow
ECO_PICTURE_FILE := $(DOC_DIR)/patch_area.png
.PHONY: eco-picture
eco-picture: $(ECO_PICTURE_FILE)

$(ECO_PICTURE_FILE): $(BUILD)/final/$(LEVEL).final.def $(BUILD)/eco/changed_nets.txt eco/$(ECO)/picture.tcl
	@mkdir -p $(BUILD)/logs $(@D)
	PICTURE_DEF=$< PICTURE_NETS=$(BUILD)/eco/changed_nets.txt PICTURE_PNG=$(BUILD)/patch_area.png \
	  $(PICTURE) -gui eco/$(ECO)/picture.tcl > $(BUILD)/logs/patch_picture.log 2>&1
	magick $(BUILD)/patch_area.png -resize 1200x +dither -colors 48 -strip $@

# per-rail IR map at the power-virus workload, from the latest whole sign-off run
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
SIGNOFF_ARGS ?=
# the block is held to the specification's 1.66% at the virus current, and the derivative to the 1.0% that its
# grid is designed for, which leaves the chip's straps 0.8% of the budget (design review, finding 4.1)
IR_LIMIT_jwg := 1.66
IR_LIMIT_jwg4 := 1.0
ir-map:
	python3 scripts/ir_map.py $(SIGNOFF_OUT)/ir $(DOC_DIR)/ir --supply 1.2 --limit $(IR_LIMIT_$(DESIGN_LEVEL)) \
	  --layout $(FINAL_DIR)/$(LEVEL).final.def

# whole sign-off from committed files: every stage to GDS and the hand-off views, the sign-off command, then the
# project's own checks on the same layout
SIGNOFF_CHECKS = clock-check clock-slew scan-check xcheck ir-map check-floorplan check-routed check-keepout \
  check-abstract check-abstract-fault buffer-classes liberty-check liberty-check-fault macro-access equiv-final \
  equiv-final-fault

# the base levels come first, because each ECO level starts from the final database of the level below it
signoff:
	status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level THREADS=$(THREADS) signoff-level || status=1; \
	done; exit $$status

.PHONY: level-final
level-final:
	$(if $(ECO),$(MAKE) --no-print-directory LEVEL=$(BASE_LEVEL) level-final THREADS=$(THREADS))
	$(MAKE) --no-print-directory $(if $(ECO),eco-sources synth) final THREADS=$(THREADS)

signoff-level: level-final
	status=0; \
	signoff run signoff/$(LEVEL).toml -j 12 -D build=$(BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory -j 6 $$check || { echo "signoff: $(LEVEL) $$check failed"; status=1; }; \
	done; exit $$status

# keep-out, TopMetal2 and outline ratio on the final GDS
check-keepout: $(BUILD)/final/$(LEVEL).final.gds
	$(PYTHON_EXE) scripts/check_keepout.py $<

# the abstract's outline and obstructions against the die and the keep-out
ABSTRACT_CHECK = ABSTRACT_DEF=$(FINAL_DIR)/$(LEVEL).final.def $(OPENROAD) scripts/check_abstract.tcl
ABSTRACT_FAULTS = $(BUILD)/reports/abstract_faults

.PHONY: check-abstract check-abstract-fault
check-abstract: $(FINAL_DIR)/$(LEVEL).lef $(FINAL_DIR)/$(LEVEL).final.def
	ABSTRACT_LEF=$< $(ABSTRACT_CHECK)

# the check must fail on an outline that covers the keep-out and on one that leaves the west part out
check-abstract-fault: $(FINAL_DIR)/$(LEVEL).lef $(FINAL_DIR)/$(LEVEL).final.def
	@mkdir -p $(ABSTRACT_FAULTS)
	width=$$(awk '/^DIEAREA/ {printf "%.3f", $$7 / 1000; exit}' $(FINAL_DIR)/$(LEVEL).final.def); \
	awk -v width=$$width '/LAYER OVERLAP/ {outline = 1} outline && /RECT/ && ++rect == 2 {$$4 = width} /LAYER Metal1/ {outline = 0} {print}' \
	  $< > $(ABSTRACT_FAULTS)/covers_keepout.lef
	awk '/LAYER OVERLAP/ {outline = 1} outline && /RECT/ && ++rect == 2 {next} /LAYER Metal1/ {outline = 0} {print}' \
	  $< > $(ABSTRACT_FAULTS)/west_part_missing.lef
	@for lef in covers_keepout west_part_missing; do \
	  if cmp -s $< $(ABSTRACT_FAULTS)/$$lef.lef; then echo "check-abstract-fault: $$lef.lef is unchanged"; exit 1; fi; \
	  if ABSTRACT_LEF=$(ABSTRACT_FAULTS)/$$lef.lef $(ABSTRACT_CHECK) > $(ABSTRACT_FAULTS)/$$lef.log 2>&1; then \
	    echo "check-abstract-fault: the check passed $$lef.lef"; exit 1; fi; \
	  echo "check-abstract-fault: $$lef.lef fails: $$(grep -m1 -i error $(ABSTRACT_FAULTS)/$$lef.log)"; \
	done

# floorplan, utilization and scan targets on the routed design
check-routed: $(BUILD)/final/$(LEVEL).final.def
	CHECK_ROUTED=1 CHECK_DEF=$< CHECK_CHAINS=$(BUILD)/scan_chains.tsv \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/reports/check_routed.txt; exit $${PIPESTATUS[0]}
