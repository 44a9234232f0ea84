# SRAM PORT ACTIVITY
# The low-power revision's workload run with a monitor bound into the top, which counts
# the edges on which each macro port is selected, by phase.
SRAM_ACTIVITY_DIR ?= $(shell readlink -m $(BUILD))/sram-activity
SRAM_ACTIVITY_DEFINES := SWE_LOW_POWER
SRAM_ACTIVITY_RUN := +test=workload +period_ns=12
SRAM_ACTIVITY_MONITOR := scripts/sram_activity_monitor.sv
SRAM_ACTIVITY_FILES = $(RTL_FILES) $(SRAM_ACTIVITY_MONITOR) tb/swe_radon_tb.sv $(SRAM_MODEL) $(CELL_MODELS)
SRAM_ACTIVITY_INPUTS = $(SRAM_ACTIVITY_FILES) scripts/sram_activity.py tests/cases/workload.in.hex \
  tests/cases/workload.out.hex

# A gate-level activity file, when given, is compared pin by pin.
SRAM_ACTIVITY_REFERENCE ?=

.PHONY: sram-activity

# The testbench opens its cases under tests/ of the folder it runs in.
sram-activity:
	@for file in $(SRAM_ACTIVITY_INPUTS) $(SRAM_ACTIVITY_REFERENCE); do \
	  test -f $$file || { echo "FAIL  sram-activity: missing $$file"; exit 1; }; \
	done
	@command -v $(SIM) > /dev/null || { echo "FAIL  sram-activity: no simulator $(SIM) on PATH"; exit 1; }
	@command -v $(PYTHON) > /dev/null || { echo "FAIL  sram-activity: no $(PYTHON) on PATH"; exit 1; }
	rm -rf $(SRAM_ACTIVITY_DIR)
	mkdir -p $(SRAM_ACTIVITY_DIR)
	ln -s $(abspath tests) $(SRAM_ACTIVITY_DIR)/tests
	@echo "sram-activity: $(SRAM_ACTIVITY_RUN) with $(SRAM_ACTIVITY_DEFINES), log in $(SRAM_ACTIVITY_DIR)/sim.log"
	@( $(call sim_run_defines,swe_radon_tb,$(SRAM_ACTIVITY_DIR),$(SRAM_ACTIVITY_FILES),$(SRAM_ACTIVITY_RUN),$(SRAM_ACTIVITY_DEFINES)) ); \
	  $(PYTHON) scripts/sram_activity.py --log $(SRAM_ACTIVITY_DIR)/sim.log --status $$? \
	    --tsv $(SRAM_ACTIVITY_DIR)/sram_activity.tsv \
	    $(if $(SRAM_ACTIVITY_REFERENCE),--signoff-activity $(abspath $(SRAM_ACTIVITY_REFERENCE)))
