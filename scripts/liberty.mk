# timing views against the block's own timing on the same layout, one comparison a mode and corner
LIBERTY_MODES := func shift
LIBERTY_CORNERS := slow typ fast
LIBERTY_PAIRS := $(foreach mode,$(LIBERTY_MODES),$(LIBERTY_CORNERS:%=$(mode)_%))
LIBERTY_WORK = $(BUILD)/liberty
# one thread a session, so that make -j sets the load
LIBERTY_THREADS ?= 1
LIBERTY_TIMER = $(OPENROAD) scripts/liberty_check.tcl
LIBERTY_COMPARE = python3 -B scripts/liberty_compare.py

.PHONY: liberty-check liberty-check-fault $(LIBERTY_PAIRS:%=liberty-check-%)

# every pair is compared before the verdict, so one failing view does not hide the others
liberty-check: $(LIBERTY_PAIRS:%=$(BUILD)/reports/liberty_%.txt)
	@status=0; for report in $^; do \
	  tail -n 1 $$report; tail -n 1 $$report | grep -q ': pass$$' || status=1; \
	done; exit $$status

$(LIBERTY_PAIRS:%=liberty-check-%): liberty-check-%: $(BUILD)/reports/liberty_%.txt
	@grep -E '^(OVER|MISSING|FAIL)' $< | head -n 20; tail -n 1 $<; tail -n 1 $< | grep -q ': pass$$'

# block table, view table and comparison of one mode and corner
# the report holds the verdict in its last line, and the comparison's own status is read from there
define liberty_pair
$(LIBERTY_WORK)/block_$(1)_$(2).tsv: $(FINAL_DIR)/$(LEVEL).final.def $(FINAL_DIR)/$(LEVEL).$(2).spef $(SDC_FILE) \
    scripts/liberty_check.tcl
	@mkdir -p $(LIBERTY_WORK)
	@LIBERTY_SIDE=block LIBERTY_MODE=$(1) LIBERTY_CORNER=$(2) LIBERTY_SDC=$(SDC_FILE) \
	  LIBERTY_DEF=$(FINAL_DIR)/$(LEVEL).final.def LIBERTY_SPEF=$(FINAL_DIR)/$(LEVEL).$(2).spef LIBERTY_TABLE=$$@ \
	  LIBERTY_THREADS=$(LIBERTY_THREADS) $(LIBERTY_TIMER) > $(LIBERTY_WORK)/block_$(1)_$(2).log 2>&1 \
	  || { tail -n 3 $(LIBERTY_WORK)/block_$(1)_$(2).log; exit 1; }

$(LIBERTY_WORK)/view_$(1)_$(2).tsv: $(FINAL_DIR)/$(LEVEL)_$(1)_$(2).lib $(FINAL_DIR)/$(LEVEL).lef $(SDC_FILE) \
    scripts/liberty_check.tcl
	@mkdir -p $(LIBERTY_WORK)
	@LIBERTY_SIDE=view LIBERTY_MODE=$(1) LIBERTY_CORNER=$(2) LIBERTY_SDC=$(SDC_FILE) LIBERTY_CELL=$(TOP) \
	  LIBERTY_VIEW=$(FINAL_DIR)/$(LEVEL)_$(1)_$(2).lib LIBERTY_LEF=$(FINAL_DIR)/$(LEVEL).lef LIBERTY_TABLE=$$@ \
	  LIBERTY_THREADS=$(LIBERTY_THREADS) $(LIBERTY_TIMER) > $(LIBERTY_WORK)/view_$(1)_$(2).log 2>&1 \
	  || { tail -n 3 $(LIBERTY_WORK)/view_$(1)_$(2).log; exit 1; }

$(BUILD)/reports/liberty_$(1)_$(2).txt: $(LIBERTY_WORK)/block_$(1)_$(2).tsv $(LIBERTY_WORK)/view_$(1)_$(2).tsv \
    $(FINAL_DIR)/$(LEVEL)_$(1)_$(2).lib scripts/liberty_compare.py
	@mkdir -p $(BUILD)/reports
	@rm -f $$@
	@$(LIBERTY_COMPARE) $(LIBERTY_WORK)/block_$(1)_$(2).tsv $(LIBERTY_WORK)/view_$(1)_$(2).tsv \
	  $(FINAL_DIR)/$(LEVEL)_$(1)_$(2).lib --label "$(1) $(2)" --report $$@ > /dev/null || true
	@test -s $$@
endef
$(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(LIBERTY_CORNERS),$(eval $(call liberty_pair,$(mode),$(corner)))))

# the check must fail on a view whose setup table of epoch is 0.3 ns too high, and name that arc, which the
# unchanged view must not fail on
LIBERTY_FAULT = $(LIBERTY_WORK)/fault
LIBERTY_FAULT_VIEW = $(FINAL_DIR)/$(LEVEL)_func_slow.lib

liberty-check-fault: $(LIBERTY_WORK)/block_func_slow.tsv $(LIBERTY_WORK)/view_func_slow.tsv \
    $(LIBERTY_FAULT_VIEW) $(FINAL_DIR)/$(LEVEL).lef scripts/liberty_fault.py scripts/liberty_compare.py
	@mkdir -p $(LIBERTY_FAULT)
	python3 -B scripts/liberty_fault.py $(LIBERTY_FAULT_VIEW) $(LIBERTY_FAULT)/$(LEVEL)_func_slow.lib \
	  --pin epoch --timing-type setup_rising --shift 0.3
	@if cmp -s $(LIBERTY_FAULT_VIEW) $(LIBERTY_FAULT)/$(LEVEL)_func_slow.lib; then \
	  echo "liberty-check-fault: the view is unchanged"; exit 1; fi
	@LIBERTY_SIDE=view LIBERTY_MODE=func LIBERTY_CORNER=slow LIBERTY_SDC=$(SDC_FILE) LIBERTY_CELL=$(TOP) \
	  LIBERTY_VIEW=$(LIBERTY_FAULT)/$(LEVEL)_func_slow.lib LIBERTY_LEF=$(FINAL_DIR)/$(LEVEL).lef \
	  LIBERTY_TABLE=$(LIBERTY_FAULT)/view_func_slow.tsv $(LIBERTY_TIMER) > $(LIBERTY_FAULT)/view_func_slow.log 2>&1 \
	  || { tail -n 3 $(LIBERTY_FAULT)/view_func_slow.log; exit 1; }
	@$(LIBERTY_COMPARE) $(LIBERTY_WORK)/block_func_slow.tsv $(LIBERTY_WORK)/view_func_slow.tsv $(LIBERTY_FAULT_VIEW) \
	  --label "func slow" --report $(LIBERTY_FAULT)/unchanged.txt > /dev/null; \
	if grep -Eq '^OVER +setup +epoch ' $(LIBERTY_FAULT)/unchanged.txt; then \
	  echo "liberty-check-fault: the unchanged view already fails on the setup arc of epoch"; exit 1; fi
	@if $(LIBERTY_COMPARE) $(LIBERTY_WORK)/block_func_slow.tsv $(LIBERTY_FAULT)/view_func_slow.tsv \
	  $(LIBERTY_FAULT)/$(LEVEL)_func_slow.lib --label "func slow, shifted" --report $(LIBERTY_FAULT)/shifted.txt \
	  > $(LIBERTY_FAULT)/shifted.log; then \
	  echo "liberty-check-fault: the check passed the shifted view"; exit 1; fi
	@grep -E '^OVER +setup +epoch ' $(LIBERTY_FAULT)/shifted.txt \
	  || { echo "liberty-check-fault: the check failed without naming the setup arc of epoch"; exit 1; }
	@echo "liberty-check-fault: the check fails on the shifted view and names the setup arc of epoch"
