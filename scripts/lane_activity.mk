# LANE OPERAND ACTIVITY
# The low-power revision's workload run with a monitor bound into every lane, which
# counts operand toggles inside and outside the record, as built and isolated.
LANE_ACTIVITY_DIR ?= $(shell readlink -m $(BUILD))/lane-activity
LANE_ACTIVITY_DEFINES := SWE_LOW_POWER
LANE_ACTIVITY_RUN := +test=workload +period_ns=12
LANE_ACTIVITY_MONITOR := scripts/lane_activity_monitor.sv
LANE_ACTIVITY_FILES = $(RTL_FILES) $(LANE_ACTIVITY_MONITOR) tb/swe_radon_tb.sv $(SRAM_MODEL) $(CELL_MODELS)
LANE_ACTIVITY_INPUTS = $(LANE_ACTIVITY_FILES) scripts/lane_activity.py tests/cases/workload.in.hex \
  tests/cases/workload.out.hex

# Sign-off data of a laid-out revision, when given, turns the toggles into power.
LANE_ACTIVITY_SIGNOFF ?=

.PHONY: lane-activity

# The testbench opens its cases under tests/ of the folder it runs in.
lane-activity:
	@for file in $(LANE_ACTIVITY_INPUTS); do \
	  test -f $$file || { echo "FAIL  lane-activity: missing $$file"; exit 1; }; \
	done
	@command -v $(SIM) > /dev/null || { echo "FAIL  lane-activity: no simulator $(SIM) on PATH"; exit 1; }
	@command -v $(PYTHON) > /dev/null || { echo "FAIL  lane-activity: no $(PYTHON) on PATH"; exit 1; }
	rm -rf $(LANE_ACTIVITY_DIR)
	mkdir -p $(LANE_ACTIVITY_DIR)
	ln -s $(abspath tests) $(LANE_ACTIVITY_DIR)/tests
	@echo "lane-activity: $(LANE_ACTIVITY_RUN) with $(LANE_ACTIVITY_DEFINES), log in $(LANE_ACTIVITY_DIR)/sim.log"
	@( $(call sim_run_defines,swe_radon_tb,$(LANE_ACTIVITY_DIR),$(LANE_ACTIVITY_FILES),$(LANE_ACTIVITY_RUN),$(LANE_ACTIVITY_DEFINES)) ); \
	  $(PYTHON) scripts/lane_activity.py --log $(LANE_ACTIVITY_DIR)/sim.log --status $$? \
	    --tsv $(LANE_ACTIVITY_DIR)/lane_activity.tsv \
	    $(if $(LANE_ACTIVITY_SIGNOFF),--signoff $(abspath $(LANE_ACTIVITY_SIGNOFF)) --json $(LANE_ACTIVITY_DIR)/lane_power.json)
