# DOUBLE-RATE DERIVATIVE
# The locked bench and its cases hold the base's rate, so the derivative runs a copy with
# its own three rate figures (scripts/rate_bench.py), and its own cases of tests/cases/x2
# besides, which the base's bench never reads.
X2_DESIGN := $(BUILD)/grade_x2/design.json
X2_BENCH_DIR := $(BUILD)/tb_x2
X2_BENCH_DESIGN := $(X2_BENCH_DIR)/bench/design.json
X2_OWN_RUNS := +test=reset_out_x2 +test=rate_x2

.PHONY: x2-bench x2-mutants x2-equiv-mutant

$(X2_BENCH_DESIGN): $(X2_DESIGN) scripts/rate_bench.py tb/swe_radon_tb.sv $(wildcard tests/cases/*.hex tests/cases/x2/*.hex)
	$(PYTHON) scripts/rate_bench.py --bench tb/swe_radon_tb.sv --cases tests/cases --own-cases tests/cases/x2 \
	  $(addprefix --run ,$(X2_OWN_RUNS)) --design $(X2_DESIGN) --out $(X2_BENCH_DIR)/bench

# A run listed in signoff/pending as x2-bench/RUN must stop on the error that its row
# begins with, and every other run must pass.
x2-bench: $(X2_BENCH_DESIGN) scripts/bench_misses.py
	DESIGN=$(X2_BENCH_DESIGN) BENCH_BUILD=$(X2_BENCH_DIR) BENCH_TOP=swe_radon_x2_tb JOBS=$(THREADS) \
	  bash tb/run_bench.sh > $(X2_BENCH_DIR)/bench.log 2>&1; cat $(X2_BENCH_DIR)/bench.log
	$(PYTHON) scripts/bench_misses.py --log $(X2_BENCH_DIR)/bench.log --pending signoff/pending --key x2-bench

# MUTANTS
# Each mutant of checks/x2_mutants.txt is one substitution in a copy of the RTL, and must
# fail one of the short runs below. X2_MUTANTS names another list.
X2_MUTANTS ?= checks/x2_mutants.txt
X2_MUTANT_RUNS := +test=workload +test=rate_x2 +test=reset_out_x2 +test=edges
X2_MUTANTS_DIR := $(BUILD)/x2-mutants

x2-mutants: $(X2_BENCH_DESIGN) $(X2_MUTANTS) scripts/x2_mutants.py
	rm -rf $(X2_MUTANTS_DIR)
	$(PYTHON) scripts/x2_mutants.py --list $(X2_MUTANTS) --rtl $(RTL_DIR) --design $(X2_BENCH_DESIGN) \
	  $(addprefix --run ,$(X2_MUTANT_RUNS)) --jobs $(THREADS) --out $(X2_MUTANTS_DIR)

# EQUIVALENCE ON A MUTANT
# The register-by-register proof of the derivative's netlist against its RTL with one of
# the mutants above must end with a decided difference. The proof reads a copy of the
# synthesis folder, so that the mutant's RTL never rebuilds the derivative's netlist.
# X2_EQUIV_NETLIST=$(BUILD)/pnr_x2/final.v proves the layout's netlist once it exists.
X2_EQUIV_MUTANT ?= gather-word
X2_EQUIV_NETLIST ?= $(BUILD)/synth_x2/$(TOP).v
X2_EQUIV_DIR := $(BUILD)/x2-equiv-mutant

x2-equiv-mutant: $(X2_BENCH_DESIGN) $(X2_MUTANTS) scripts/x2_mutants.py
	test -s $(X2_EQUIV_NETLIST) -a -d $(BUILD)/synth_x2/stages || { echo "x2-equiv-mutant: no netlist $(X2_EQUIV_NETLIST) or synthesis stages"; exit 1; }
	rm -rf $(X2_EQUIV_DIR)
	$(PYTHON) scripts/x2_mutants.py --list $(X2_MUTANTS) --design $(X2_BENCH_DESIGN) --out $(X2_EQUIV_DIR) --prepare $(X2_EQUIV_MUTANT)
	mkdir -p $(X2_EQUIV_DIR)/synth
	cp -r $(BUILD)/synth_x2/$(TOP).v $(BUILD)/synth_x2/stages $(X2_EQUIV_DIR)/synth/
	$(MAKE) -o $(X2_EQUIV_DIR)/synth/$(TOP).v equiv GRADE=x2 RTL_DIR=$(X2_EQUIV_DIR)/$(X2_EQUIV_MUTANT)/rtl \
	  SYNTH_DIR=$(X2_EQUIV_DIR)/synth EQUIV_DIR=$(shell readlink -m $(BUILD))/x2-equiv-mutant/equiv \
	  EQUIV_NETLIST=$(X2_EQUIV_NETLIST) > $(X2_EQUIV_DIR)/equiv.log 2>&1 || true
	$(MAKE) --no-print-directory equiv-difference EQUIV_DIR=$(shell readlink -m $(BUILD))/x2-equiv-mutant/equiv

# POWER AND STATIC IR ESTIMATE
# Sign-off's power and IR checks take their activity from the locked bench's workload
# run, which fails at the derivative's rate. This own estimate runs the rate bench's
# workload on the final netlist, reads the dump into the router's timer at tt with the
# typical parasitics, and solves both rails fed at the floorplan's feed points.
# X2_POWER_SIDES=west or X2_POWER_MACRO_MW=60 are the bad inputs that must fail.
X2_POWER_DIR ?= $(shell readlink -m $(BUILD))/x2-power
X2_POWER_NETLIST := $(BUILD)/pnr_x2/final.v
X2_POWER_SPEF := $(BUILD)/pnr_x2/final_typical.spef
X2_POWER_SOURCES := $(BUILD)/pnr_x2/power_sources.toml
X2_POWER_LIMITS := signoff/swe_radon_x2.limits.toml
X2_POWER_SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
X2_POWER_LIBS := $(SC_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(VIEWS_DIR)/$(X2_POWER_SRAM)_TT_1p8V_25C.lib
X2_POWER_SUPPLY_V := 1.8
X2_POWER_SIDES ?= east west
X2_POWER_MACRO_MW ?=
X2_POWER_FILES := $(X2_BENCH_DIR)/bench/swe_radon_x2_tb.sv $(X2_POWER_NETLIST) tb/$(X2_POWER_SRAM).sv $(CELL_MODELS)
X2_POWER_INPUTS := $(X2_POWER_FILES) $(X2_POWER_LIBS) $(X2_POWER_SPEF) $(X2_POWER_SOURCES) $(BUILD)/pnr_x2/final.odb \
  $(X2_POWER_LIMITS) constraints/swe_radon_x2_func.sdc checks/x2_power.tcl checks/x2_power.py

.PHONY: x2-power-estimate

# The bench opens its cases under build/ of the folder it runs in.
x2-power-estimate: $(X2_BENCH_DESIGN)
	@for file in $(X2_POWER_INPUTS); do \
	  test -f $$file || { echo "FAIL  x2-power-estimate: missing $$file"; exit 1; }; \
	done
	@command -v $(SIM) > /dev/null || { echo "FAIL  x2-power-estimate: no simulator $(SIM) on PATH"; exit 1; }
	rm -rf $(X2_POWER_DIR)
	mkdir -p $(X2_POWER_DIR)/sim
	ln -s $(shell readlink -m $(BUILD)) $(X2_POWER_DIR)/sim/build

	@echo "x2-power-estimate: workload run on $(X2_POWER_NETLIST), log in $(X2_POWER_DIR)/sim/sim.log"
	@( $(call sim_run_vcd,swe_radon_x2_tb,$(X2_POWER_DIR)/sim,$(X2_POWER_FILES),+test=workload +period_ns=$(GRADE_PERIOD_x2),activity.vcd) ); \
	  $(PYTHON) checks/x2_power.py bench --log $(X2_POWER_DIR)/sim/sim.log --status $$?

	$(PYTHON) checks/x2_power.py prepare --sources $(X2_POWER_SOURCES) --limits $(X2_POWER_LIMITS) \
	  --sides $(X2_POWER_SIDES) --supply $(X2_POWER_SUPPLY_V) $(if $(X2_POWER_MACRO_MW),--macro-mw $(X2_POWER_MACRO_MW)) \
	  --out $(X2_POWER_DIR)

	@echo "x2-power-estimate: power and IR at tt, log in $(X2_POWER_DIR)/power.log"
	@OUT=$(X2_POWER_DIR) LIB_FILES="$(X2_POWER_LIBS)" DB=$(BUILD)/pnr_x2/final.odb SPEF=$(X2_POWER_SPEF) \
	  SDC=constraints/swe_radon_x2_func.sdc VCD=$(X2_POWER_DIR)/sim/activity.vcd VCD_SCOPE=swe_radon_x2_tb/dut \
	  $(PNR_RUN) -log $(X2_POWER_DIR)/power.log checks/x2_power.tcl > /dev/null 2>&1; \
	  $(PYTHON) checks/x2_power.py verdict --log $(X2_POWER_DIR)/power.log --status $$? \
	    --bench-log $(X2_POWER_DIR)/sim/sim.log --macros $(SRAM_COUNT_x2) --period-ns $(GRADE_PERIOD_x2) \
	    --out $(X2_POWER_DIR)
