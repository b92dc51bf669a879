# macro port activity in the power window of the virus run, counted by a monitor bound to the macros
ACCESS_DIR := $(BUILD)/macro_access
ACCESS_LOG := $(ACCESS_DIR)/macro_access.log
ACCESS_MONITOR := $(SOURCE_DIR)tests/cases/jwg_macro_access.sv
ACCESS_TEST ?= virus
ACCESS_ARGS ?=
ACCESS_PERIOD ?= 8.51

# the macros of the sign-off configuration, each with the kit's model as in sign-off
ACCESS_CONFIG ?= signoff/$(LEVEL).toml
ACCESS_MACROS = $(shell python3 -c 'import sys, tomllib; print(" ".join(m["name"] for m in tomllib.load(open(sys.argv[1], "rb")).get("macro", [])))' $(ACCESS_CONFIG))
ACCESS_SRAM = $(KIT_REF)/sg13g2_sram/verilog
ACCESS_CELLS = $(KIT_REF)/sg13g2_stdcell/verilog
ACCESS_MODELS = $(foreach macro,$(ACCESS_MACROS),$(ACCESS_SRAM)/$(macro).v) \
                $(ACCESS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(ACCESS_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(ACCESS_CELLS)/sg13g2_udp.v $(ACCESS_CELLS)/sg13g2_stdcell.v
ACCESS_BENCH = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_FILE))

.PHONY: macro-access

# a pass needs exit 0, BENCH PASS, ACCESS PASS, and both window figures equal to those the monitor used
macro-access:
	@mkdir -p $(ACCESS_DIR)
	@rm -f $(ACCESS_LOG)
	@test -n "$(ACCESS_MACROS)" || { echo "macro-access: no macro in $(ACCESS_CONFIG)"; exit 1; }
	@start=$$(date +%s); \
	poppy sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps $(ACCESS_MODELS) $(RTL_FILES) $(LEVEL_RTL) $(LEVEL_DEFINES) \
		$(ACCESS_BENCH) $(ACCESS_MONITOR) --top jwg_tb +test=$(ACCESS_TEST) $(ACCESS_ARGS) +period_ns=$(ACCESS_PERIOD) \
		> $(ACCESS_LOG) 2>&1; \
	status=$$?; \
	echo "macro-access: simulator exit $$status after $$(( $$(date +%s) - start )) s, log $(ACCESS_LOG)"; \
	grep -h '^FIGURE virus\|^ACCESS\|^BENCH' $(ACCESS_LOG); \
	first=$$(awk '$$1 == "FIGURE" && $$2 == "virus_start_ns" {print $$3}' $(ACCESS_LOG)); \
	last=$$(awk '$$1 == "FIGURE" && $$2 == "virus_end_ns" {print $$3}' $(ACCESS_LOG)); \
	used=$$(awk '$$1 == "ACCESS" && $$2 == "window" {print $$3 " " $$6}' $(ACCESS_LOG)); \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(ACCESS_LOG) || ! grep -qx 'ACCESS PASS' $(ACCESS_LOG) \
		|| [ -z "$$first" ] || [ -z "$$last" ] || [ "$$used" != "$$first $$last" ]; then \
		grep -v '^FIGURE\|^ACCESS\|^BENCH' $(ACCESS_LOG) | tail -n 20; echo "macro-access: FAILED"; exit 1; \
	fi
