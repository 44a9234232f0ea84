# ECO REVISIONS
# Each revision is a copy of the sources in build/eco1/src or build/eco2/src with
# its patches applied. eco2 is applied on top of eco1. The base files are never
# patched in place, so that make still rebuilds the frozen database.
ECO_SOURCES := rtl model tests tb doc constraints flow signoff design.json
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO_BASE_NETLIST := $(BUILD)/synth/$(TOP).v

.PHONY: eco1-src eco2-src eco1-bench eco2-bench eco1-synth eco2-synth eco1-cells eco2-cells
.PHONY: eco1-function eco2-function eco1-slack eco2-slack

# eco_source,REVISION,PATCHES
# Any hunk that does not apply exactly, with no fuzz, stops the copy.
define eco_source
	@test -n "$(2)" || { echo "$(1): no patches in eco/$(1)"; exit 1; }
	rm -rf $(BUILD)/$(1)/src
	mkdir -p $(BUILD)/$(1)/src
	git ls-files -co --exclude-standard -- $(ECO_SOURCES) | tar -cf - -T - | tar -xf - -C $(BUILD)/$(1)/src
	for patch in $(2); do \
	  echo "$(1): applying $$patch"; \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(BUILD)/$(1)/src -i $(CURDIR)/$$patch || { echo "$(1): $$patch does not apply"; exit 1; }; \
	done
endef

eco1-src:
	$(call eco_source,eco1,$(ECO1_PATCHES))

eco2-src:
	$(call eco_source,eco2,$(ECO2_PATCHES))

# MODEL, CASES AND TESTBENCH
eco1-bench eco2-bench: eco%-bench: eco%-src
	cd $(BUILD)/eco$*/src && $(PYTHON) model/test_model.py
	cd $(BUILD)/eco$*/src && $(PYTHON) model/gen_cases.py --check
	cd $(BUILD)/eco$*/src && bash tb/run_bench.sh

# SYNTHESIS
# The base rules run again on the copy's RTL and write to build/eco1/synth (eco2 alike).
eco1-synth eco2-synth: eco%-synth: eco%-src
	$(MAKE) synth RTL_DIR=$(BUILD)/eco$*/src/rtl BUILD=$(BUILD)/eco$*

# Cells that the revision adds to the base netlist, by cell.
eco1-cells eco2-cells: eco%-cells: eco%-synth $(ECO_BASE_NETLIST)
	$(PYTHON) eco/cell_delta.py $(ECO_BASE_NETLIST) $(BUILD)/eco$*/synth/$(TOP).v

# SIGN-OFF FUNCTION GROUP
# The run starts in the copy, whose own design description and cases the bench reads.
eco1-function eco2-function: eco%-function: eco%-synth
	cd $(BUILD)/eco$*/src && signoff run signoff/$(TOP)-eco$*.toml --only function -j $(THREADS) \
	  --out build/signoff/$(TOP)-eco$*

# ROOT AND RUNNING-MAXIMUM SLACK
# Base and revision netlists at the slow corner, with the flow constraints.
eco1-slack eco2-slack: eco%-slack: eco%-synth $(ECO_BASE_NETLIST) $(SRAM_LIB)
	for netlist in $(ECO_BASE_NETLIST) $(BUILD)/eco$*/synth/$(TOP).v; do \
	  NETLIST=$$netlist TOP=$(TOP) SDC=$(SDC) LIBS="$(SC_LIB_SLOW) $(SRAM_LIB)" \
	    sta -no_init -exit eco/root_slack.tcl > $(BUILD)/eco$*/slack.log 2>&1 || { tail -5 $(BUILD)/eco$*/slack.log; exit 1; }; \
	  test $$(grep -c "endpoints, worst slack" $(BUILD)/eco$*/slack.log) -eq 2 || { tail -5 $(BUILD)/eco$*/slack.log; exit 1; }; \
	  echo "$$netlist"; \
	  grep "endpoints, worst slack" $(BUILD)/eco$*/slack.log; \
	done
