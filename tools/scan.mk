# scan shift check on the final netlist
SCAN_DIR := $(BUILD)/scan_check
SCAN_LOG := $(SCAN_DIR)/scan_check.log
SCAN_NETLIST ?= $(BUILD)/final/$(LEVEL).final.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.tsv
SCAN_BENCH := $(SOURCE_DIR)tests/cases/jwg_scan_tb.sv
SCAN_GATE_MODEL := $(SOURCE_DIR)tests/cases/sg13g2_slgcp_1.v
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 900

SCAN_CELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SCAN_SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: scan-check

# cell models from the Liberty functions
# the kit's flops are primitives that update at once, so behind a zero-delay clock tree a bit can be lost
# to the order of evaluation. the Liberty models update at the end of the time step. read_liberty leaves
# out the clock gate, whose Liberty is a state table, and SCAN_GATE_MODEL stands in for it.
$(SCAN_DIR)/cells.v: $(SCAN_CELL_LIB)
	@mkdir -p $(@D)
	yosys -q -l $(SCAN_DIR)/cells.log -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@'

# the memories are on no chain, so empty shells stand in for them
$(SCAN_DIR)/sram_shells.v: $(SCAN_SRAM_LIBS)
	@mkdir -p $(@D)
	yosys -q -l $(SCAN_DIR)/sram_shells.log -p 'read_liberty -lib $^; write_verilog -noattr -blackboxes $@'

# a pass needs exit 0, no failure line and one passing line for every chain in the list
scan-check: $(SCAN_DIR)/cells.v $(SCAN_DIR)/sram_shells.v
	@rm -f $(SCAN_LOG)
	@test -s $(SCAN_NETLIST) || { echo "scan-check: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -s $(SCAN_CHAINS) || { echo "scan-check: no chain list $(SCAN_CHAINS)"; exit 1; }
	@start=$$(date +%s); \
	timeout $(SCAN_TIMEOUT) poppy sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --timescale 1ns/1ps \
		-v $(SCAN_DIR)/cells.v -v $(SCAN_DIR)/sram_shells.v -v $(SCAN_GATE_MODEL) $(SCAN_NETLIST) $(LEVEL_DEFINES) \
		$(SCAN_BENCH) --top jwg_scan_tb +chains=$(SCAN_CHAINS) > $(SCAN_LOG) 2>&1; \
	status=$$?; \
	echo "scan-check: simulator exit $$status after $$(( $$(date +%s) - start )) s, log $(SCAN_LOG)"; \
	grep -h '^SCAN\|^scan:' $(SCAN_LOG); \
	chains=$$(awk -F'\t' 'NR > 1 {print $$1}' $(SCAN_CHAINS) | sort -u | wc -l); \
	passed=$$(grep -c '^SCAN chain .*: PASS$$' $(SCAN_LOG)); \
	if [ $$status -ne 0 ] || grep -q '^SCAN FAIL' $(SCAN_LOG) || ! grep -qx 'SCAN PASS' $(SCAN_LOG) \
		|| [ $$chains -eq 0 ] || [ $$passed -ne $$chains ]; then \
		[ $$status -eq 124 ] && echo "scan-check: time-out after $(SCAN_TIMEOUT) s"; \
		grep -v '^SCAN\|^scan:' $(SCAN_LOG) | tail -n 20; echo "scan-check: FAILED ($$passed of $$chains chains passed)"; exit 1; \
	fi; \
	echo "scan-check: $$passed of $$chains chains shift"
