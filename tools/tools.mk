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

# equivalence of the netlist after global placement, scan stitched
# the checker refuses paths through a link, so it runs in the real folder with its inputs one level below
EQUIV_NETLIST ?= $(BUILD)/place/$(LEVEL).place.v
EQUIV_DIR := $(BUILD)/equiv

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix -G ,$(LEVEL_PARAMETERS)) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v -F $(RTL_LIST) $(LEVEL_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	tclsh tools/equiv_job.tcl $$(realpath $(EQUIV_DIR)) $(TOP) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(SLOW_LIBS)
	folder=$$(realpath $(EQUIV_DIR)); cd $$folder && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		tail -n 3 $$folder/run.log; exit $$status
