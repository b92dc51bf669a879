KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

RTL_LIST ?= rtl/files.f
RTL_FILES := $(addprefix $(dir $(RTL_LIST)),$(shell sed -e 's@//.*@@' -e '/^[[:space:]]*[-+]/d' $(RTL_LIST) 2>/dev/null))
SDC := constraints/jwg.sdc

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v
SYNTH_SDC := $(SYNTH_DIR)/$(LEVEL).synth.sdc

.PHONY: synth equiv

FORCE:

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

$(SYNTH_DIR)/parameters: FORCE
	@mkdir -p $(@D)
	@echo $(LEVEL) $(LEVEL_PARAMETERS) | cmp -s - $@ || echo $(LEVEL) $(LEVEL_PARAMETERS) > $@

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(LEVEL_RTL) $(SDC) $(SYNTH_DIR)/parameters
	rm -rf $(SYNTH_DIR)/stages
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(RTL_LIST) $(SDC) $(SYNTH_DIR) $(TOP) \
		$(LEVEL_PARAMETERS) $(LEVEL_RTL) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-04[012]' $(SYNTH_DIR)/synth.log
	@sed -n '1p;/^$(TOP) /p' $(SYNTH_DIR)/units.txt

$(SYNTH_SDC): $(SDC)
	@mkdir -p $(@D)
	cp $< $@

# equivalence of a netlist with the scan chains stitched against the level's RTL, for an ECO level the patched copy
# the checker refuses paths through a link, so it runs in the real folder with its inputs one level below; only its
# exit 0 passes, and no answer (2), a refusal or a missing input fails the target
define prepare_equiv
	rm -rf $(EQUIV_RUN_DIR)
	mkdir -p $(EQUIV_RUN_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix -G ,$(LEVEL_PARAMETERS)) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_RUN_DIR)/in/ref.findings -o $(EQUIV_RUN_DIR)/in/ref.v -F $(RTL_LIST) $(LEVEL_RTL) \
		> $(EQUIV_RUN_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_RUN_DIR)/ref.log; exit 1; }
	tclsh tools/equiv_job.tcl $$(realpath $(EQUIV_RUN_DIR)) $(TOP) $(EQUIV_RUN_NETLIST) $(SYNTH_DIR)/stages $(SLOW_LIBS)
endef

define run_equiv
	$(prepare_equiv)
	folder=$$(realpath $(EQUIV_RUN_DIR)); cd $$folder && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		tail -n 3 $$folder/run.log; exit $$status
endef

# the netlist after global placement, in continuous integration
EQUIV_NETLIST ?= $(BUILD)/place/$(LEVEL).place.v
EQUIV_DIR := $(BUILD)/equiv

equiv: EQUIV_RUN_DIR := $(EQUIV_DIR)
equiv: EQUIV_RUN_NETLIST := $(EQUIV_NETLIST)
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	$(run_equiv)

# the final netlist, the one handed to chip integration, in make signoff at every level
EQUIV_FINAL_NETLIST := $(BUILD)/final/$(LEVEL).final.v
EQUIV_FINAL_DIR := $(BUILD)/equiv_final

.PHONY: equiv-final equiv-final-fault
equiv-final: EQUIV_RUN_DIR := $(EQUIV_FINAL_DIR)
equiv-final: EQUIV_RUN_NETLIST := $(EQUIV_FINAL_NETLIST)
equiv-final: $(EQUIV_FINAL_NETLIST) $(SYNTH_NETLIST) $(if $(ECO),$(RTL_LIST))
	$(run_equiv)

# the check must reject a final netlist in which one gate of a gain unit's multiplier is swapped for its complement,
# so that the product register high_i[10] of source 0 takes the inverted bit; only exit 1, not equivalent, passes
EQUIV_FAULT_DIR := $(BUILD)/equiv_final_fault
EQUIV_FAULT_NETLIST := $(BUILD)/equiv_final_fault_netlist/$(LEVEL).final.v
EQUIV_FAULT_UNIT := $(if $(filter jwg4,$(DESIGN_LEVEL)),u_jwg.)gen_source[0].u_source.u_gain.

equiv-final-fault: EQUIV_RUN_DIR := $(EQUIV_FAULT_DIR)
equiv-final-fault: EQUIV_RUN_NETLIST := $(EQUIV_FAULT_NETLIST)
equiv-final-fault: $(EQUIV_FINAL_NETLIST) $(SYNTH_NETLIST) $(if $(ECO),$(RTL_LIST)) scripts/netlist_fault.py
	rm -rf $(dir $(EQUIV_FAULT_NETLIST))
	mkdir -p $(dir $(EQUIV_FAULT_NETLIST))
	python3 scripts/netlist_fault.py $(EQUIV_FINAL_NETLIST) $(firstword $(SLOW_LIBS)) '$(EQUIV_FAULT_UNIT)high_i[10]' \
		'$(EQUIV_FAULT_UNIT)' $(EQUIV_FAULT_NETLIST)
	$(prepare_equiv)
	folder=$$(realpath $(EQUIV_FAULT_DIR)); cd $$folder && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		grep -E 'Verdict|[Dd]ifference|diagnosis' $$folder/run.log | tail -n 12; \
		if [ $$status -ne 1 ]; then echo "equiv-final-fault: the checker ended with exit $$status, not 1"; exit 1; fi; \
		echo "equiv-final-fault: the faulty netlist is rejected (exit 1)"
