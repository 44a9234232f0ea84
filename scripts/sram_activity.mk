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

# SRAM PORT LEVERS
# The same run with an edge trace, from which the closing edges, a single write per
# sample and held address pins are counted and priced with a sign-off run's power data.
SRAM_LEVERS_DIR ?= $(shell readlink -m $(BUILD))/sram-levers
SRAM_LEVERS_SIGNOFF ?=

.PHONY: sram-levers

sram-levers:
	@test -n "$(SRAM_LEVERS_SIGNOFF)" || { echo "FAIL  sram-levers: SRAM_LEVERS_SIGNOFF names no sign-off run folder"; exit 1; }
	@for file in $(SRAM_ACTIVITY_INPUTS) scripts/sram_levers.py $(addprefix $(SRAM_LEVERS_SIGNOFF)/,activity/activity.tcl power/instances.tsv layout/final.v); do \
	  test -f $$file || { echo "FAIL  sram-levers: missing $$file"; exit 1; }; \
	done
	@command -v $(SIM) > /dev/null || { echo "FAIL  sram-levers: no simulator $(SIM) on PATH"; exit 1; }
	@command -v $(PYTHON) > /dev/null || { echo "FAIL  sram-levers: no $(PYTHON) on PATH"; exit 1; }
	rm -rf $(SRAM_LEVERS_DIR)
	mkdir -p $(SRAM_LEVERS_DIR)
	ln -s $(abspath tests) $(SRAM_LEVERS_DIR)/tests
	@echo "sram-levers: $(SRAM_ACTIVITY_RUN) with $(SRAM_ACTIVITY_DEFINES) and an edge trace, log in $(SRAM_LEVERS_DIR)/sim.log"
	@( $(call sim_run_defines,swe_radon_tb,$(SRAM_LEVERS_DIR),$(SRAM_ACTIVITY_FILES),$(SRAM_ACTIVITY_RUN) +sram_trace=trace.txt,$(SRAM_ACTIVITY_DEFINES)) ); \
	  status=$$?; \
	  $(PYTHON) scripts/sram_activity.py --log $(SRAM_LEVERS_DIR)/sim.log --status $$status \
	    --tsv $(SRAM_LEVERS_DIR)/sram_activity.tsv > $(SRAM_LEVERS_DIR)/sram_activity.txt || { cat $(SRAM_LEVERS_DIR)/sram_activity.txt; exit 1; }
	$(PYTHON) scripts/sram_levers.py --trace $(SRAM_LEVERS_DIR)/trace.txt --signoff $(abspath $(SRAM_LEVERS_SIGNOFF)) \
	  --out $(SRAM_LEVERS_DIR)
