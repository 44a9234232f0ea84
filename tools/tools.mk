SYNTH := gatesyn
PNR := laypnr -exit -threads $(THREADS)
PNR_HOOKS := tools/hooks.tcl
SIM := poppy
EQUIV := eqcheck

# SYNTHESIS
# Probe cells put metal on every layer, lpflow cells belong to power domains,
# delay cells are left to hold repair in the flow, scan registers to scan
# insertion, and three-state cells are never wanted.
SYNTH_DONT_USE := \
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
  sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s* \
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* \
  sky130_fd_sc_hd__einv* sky130_fd_sc_hd__ebufn*

SYNTH_ESTIMATE ?= pin_trees 4 derate 0.20

# With EQUIV_REFERENCE=words synthesis also writes its word-level reading of the RTL,
# whose registers carry the netlist's names, for a proof that has to pair them by name.
EQUIV_REFERENCE ?= rtl
SYNTH_WORDS := $(if $(filter words,$(EQUIV_REFERENCE)),$(SYNTH_DIR)/words.v)
SYNTH_SETTINGS := $(TOP) LANES=$(LANES) $(RTL_FILES) $(SYNTH_ESTIMATE)$(if $(RTL_DEFINES), defines $(RTL_DEFINES))$(if $(SYNTH_WORDS), words)
$(shell mkdir -p $(SYNTH_DIR) && echo '$(SYNTH_SETTINGS)' | cmp -s - $(SYNTH_DIR)/settings.txt || echo '$(SYNTH_SETTINGS)' > $(SYNTH_DIR)/settings.txt)

$(SYNTH_NETLIST): $(SYNTH_DIR)/settings.txt $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk $(SRAM_LIB) $(SRAM_LEF)
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in $(RTL_DIR)"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) tools/synth.tcl top $(TOP) lanes $(LANES) threads $(THREADS) out $(SYNTH_DIR) sdc $(SDC) \
	  estimate "$(SYNTH_ESTIMATE)" defines "$(RTL_DEFINES)" words "$(SYNTH_WORDS)" libs "$(SYNTH_LIBS)" lef "$(SYNTH_LEFS)" dont_use "$(SYNTH_DONT_USE)" rtl "$(RTL_FILES)" \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|PROOF-001|Warning|ERROR" $(SYNTH_DIR)/synth.log || true

# EQUIVALENCE
.PHONY: equiv equiv-differs lint
# eqcheck refuses paths through links and inputs in its own folder, so the job
# runs in the real build folder with its inputs one level below.
EQUIV_BUDGET_S ?= 3600

define equiv_job
	rm -rf $(EQUIV_DIR)
	$(PYTHON) tools/eqcheck_job.py --job $(EQUIV_DIR) --template tools/eqcheck.yaml.in --synth $(SYNTH) \
	  --top $(TOP) --parameter LANES=$(LANES) $(addprefix --define ,$(RTL_DEFINES)) --netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages \
	  $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --rename ,$(EQUIV_RENAME)) $(if $(SYNTH_WORDS),--words $(SYNTH_WORDS)) \
	  --threads $(THREADS) --budget $(EQUIV_BUDGET_S) $(RTL_FILES)
endef

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST) tools/eqcheck_job.py tools/eqcheck.yaml.in
	$(equiv_job)
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; echo $$status > exit; \
	  grep -E "Verdict|Found difference|diagnosis" run.log; \
	  test $$status -eq 0 || { echo "equiv: exit $$status, only 0 passes"; exit 1; }

# A proof that has to fail. It passes only on a difference that the checker decides
# (exit 1) at one of EQUIV_DIFFERENCE_AT, registers or outputs by name; a pass, no
# answer, a refused or failed run, or a difference elsewhere fails it.
EQUIV_DIFFERENCE_AT ?=

equiv-differs: $(EQUIV_NETLIST) $(SYNTH_NETLIST) tools/eqcheck_job.py tools/eqcheck.yaml.in tools/eqcheck_difference.py
	@test -n "$(EQUIV_DIFFERENCE_AT)" || { echo "equiv-differs: EQUIV_DIFFERENCE_AT names nothing"; exit 1; }
	$(equiv_job)
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status
	$(PYTHON) tools/eqcheck_difference.py --job $(EQUIV_DIR) $(foreach name,$(EQUIV_DIFFERENCE_AT),--at '$(name)')

# PROOF THAT MUST FAIL
# make equiv-difference judges the last proof in EQUIV_DIR, which must have ended with a
# counterexample (exit 1, NOT-EQUIVALENT) at a named point. A pass, an undecided end
# (exit 2), a crash or a missing log fails.
.PHONY: equiv-difference
equiv-difference:
	@test -s $(EQUIV_DIR)/exit -a -s $(EQUIV_DIR)/run.log || { echo "equiv-difference: no finished proof in $(EQUIV_DIR)"; exit 1; }
	@status=$$(cat $(EQUIV_DIR)/exit); \
	  point=$$(sed -n 's/.*Found difference for \(.*\)$$/\1/p' $(EQUIV_DIR)/run.log | head -1); \
	  grep -E "Verdict|Found difference" $(EQUIV_DIR)/run.log | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] //'; \
	  if [ "$$status" = 1 ] && grep -q "Verdict: NOT-EQUIVALENT" $(EQUIV_DIR)/run.log && [ -n "$$point" ]; then \
	    echo "equiv-difference: exit 1, decided difference at $$point"; \
	  else echo "equiv-difference: exit $$status and no decided difference at a named point"; exit 1; fi

# LINT
LINT_DIR := $(BUILD)/lint

lint: $(RTL_FILES) $(SRAM_LIB) scripts/cell_stubs.py
	@test -n "$(RTL_FILES)" || { echo "lint: no RTL in $(RTL_DIR)"; exit 1; }
	mkdir -p $(LINT_DIR)
	$(PYTHON) scripts/cell_stubs.py --lib $(SC_LIB_SLOW) --lib $(SRAM_LIB) \
	  --cells 'sky130_fd_sc_hd__sdlclkp_*' '$(SRAM)' -o $(LINT_DIR)/cells.v
	$(SYNTH) lint --top $(TOP) -G LANES=$(LANES) $(addprefix -D ,$(RTL_DEFINES)) --threads $(THREADS) --rules chip --portable --no-three-state --rising-only \
	  --ours $(LINT_DIR)/cells.v --empty-blackboxes $(RTL_FILES)

# CELLS BY UNIT
# The synthesis script's settings with every unit kept apart, for the sizing of a lane
# count: make unit-cells LANES=8, LANES=16.
UNIT_CELLS_DIR := $(BUILD)/unit-cells/lanes$(LANES)$(GRADE_SUFFIX)

.PHONY: unit-cells
unit-cells: $(SRAM_LIB) $(SRAM_LEF)
	@test -n "$(RTL_FILES)" || { echo "unit-cells: no RTL in $(RTL_DIR)"; exit 1; }
	mkdir -p $(UNIT_CELLS_DIR)
	$(SYNTH) tools/unit_cells.tcl top $(TOP) lanes $(LANES) threads $(THREADS) out $(UNIT_CELLS_DIR) sdc $(SDC) \
	  estimate "$(SYNTH_ESTIMATE)" defines "$(RTL_DEFINES)" libs "$(SYNTH_LIBS)" lef "$(SYNTH_LEFS)" dont_use "$(SYNTH_DONT_USE)" rtl "$(RTL_FILES)" \
	  > $(UNIT_CELLS_DIR)/synth.log 2>&1 || { tail -20 $(UNIT_CELLS_DIR)/synth.log; exit 1; }
	$(PYTHON) tools/unit_cells.py $(UNIT_CELLS_DIR)/unit_cells.rpt | tee $(UNIT_CELLS_DIR)/units.txt
