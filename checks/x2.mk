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
