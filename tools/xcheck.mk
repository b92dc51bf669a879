# four-state reset check on the RTL
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_LOG := $(XCHECK_DIR)/xcheck.log
XCHECK_BENCH := $(SOURCE_DIR)tests/cases/jwg_xcheck_tb.sv
XCHECK_SEED ?= 1

XCHECK_SRAM = $(KIT_REF)/sg13g2_sram/verilog
XCHECK_CELLS = $(KIT_REF)/sg13g2_stdcell/verilog
XCHECK_MODELS = $(foreach macro,$(SRAM_MACROS),$(XCHECK_SRAM)/$(macro).v) \
                $(XCHECK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(XCHECK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(XCHECK_CELLS)/sg13g2_udp.v $(XCHECK_CELLS)/sg13g2_stdcell.v

.PHONY: xcheck

# timing checks are off, because a notifier x from a zero-width check is no reset fault
# registers and macro arrays keep poppy's four-state start of x (no -initreg, no --x-initial)
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@rm -f $(XCHECK_LOG)
	@start=$$(date +%s); \
	poppy sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps $(addprefix -v ,$(XCHECK_MODELS)) \
		-F $(RTL_LIST) $(LEVEL_RTL) $(LEVEL_DEFINES) $(XCHECK_BENCH) --top jwg_xcheck_tb --seed $(XCHECK_SEED) > $(XCHECK_LOG) 2>&1; \
	status=$$?; \
	echo "xcheck: simulator exit $$status after $$(( $$(date +%s) - start )) s, log $(XCHECK_LOG)"; \
	grep -h '^XCHECK' $(XCHECK_LOG); \
	if [ $$status -ne 0 ] || grep -q 'XCHECK FAIL' $(XCHECK_LOG) || ! grep -qx 'XCHECK PASS' $(XCHECK_LOG); then \
		tail -n 20 $(XCHECK_LOG); echo "xcheck: FAILED"; exit 1; \
	fi
