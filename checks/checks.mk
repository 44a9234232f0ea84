# SCAN SHIFT AND X CHECKS
# Both run on the placed netlist until a routed one replaces it in SCAN_NETLIST.
PNR_DIR ?= $(BUILD)/pnr
CHECKS_DIR := $(shell readlink -m $(BUILD))/checks$(GRADE_SUFFIX)
SCAN_NETLIST ?= $(PNR_DIR)/place.v
SCAN_CHAINS ?= $(dir $(SCAN_NETLIST))scan_chains.txt
SCAN_CHAIN_COUNT := 8
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_NETLIST ?= $(SCAN_NETLIST)
CELL_MODELS := $(SC_DIR)/verilog/primitives.v $(SC_DIR)/verilog/sky130_fd_sc_hd.v
SRAM_MODEL := tb/$(SRAM).sv

include tools/sim.mk

# The bench prints its own verdict. A run without one failed, whatever its exit status.
define check_verdict
status=$$?; log=$(1)/sim.log; \
  grep -E '^(chain [0-9]+:|[a-z ]+, cycle [0-9]+:)' $$log | head -20; \
  verdict=$$(grep -m 1 -oE '[A-Z]+ CHECK (PASS|FAIL).*' $$log); \
  if [ $$status -eq 0 ] && echo "$$verdict" | grep -q 'CHECK PASS'; then echo "$(2): $$verdict"; \
  else echo "$(2): $${verdict:-FAIL, no verdict (exit $$status), see $$log}"; exit 1; fi
endef

# scan_check,NETLIST,CHAINS,RUN_DIR
define scan_check
rm -rf $(3) && mkdir -p $(3) && \
  $(PYTHON) checks/scan_shift.py --chains $(2) --count $(SCAN_CHAIN_COUNT) -o $(3)/chains.svh && \
  $(call sim_run,scan_shift_tb,$(3),checks/scan_shift_tb.sv $(1) $(SRAM_MODEL) $(CELL_MODELS)); \
  $(call check_verdict,$(3),scan-check)
endef

# xcheck,FILES,RUN_DIR,LABEL,PLUSARGS,PROBE
# PROBE names one more register output, by its path in the run, that must be known from
# reset on, such as a late change's new register.
define xcheck
rm -rf $(2) && mkdir -p $(2) && \
  $(call sim_run_defines,xcheck_tb,$(2),checks/xcheck_tb.sv $(1) $(SRAM_MODEL) $(CELL_MODELS),$(4),$(RTL_DEFINES) $(if $(5),XCHECK_PROBE=$(5))); \
  $(call check_verdict,$(2),xcheck $(3))
endef

.PHONY: scan-check xcheck checks-faults

scan-check: $(SCAN_NETLIST) $(SCAN_CHAINS) checks/scan_shift.py checks/scan_shift_tb.sv tools/sim.mk
	@$(call scan_check,$(SCAN_NETLIST),$(SCAN_CHAINS),$(CHECKS_DIR)/scan)

# The chains are flushed with known bits before scan_out is checked, so the longest sets the wait.
xcheck: $(XCHECK_RTL) $(XCHECK_NETLIST) $(SCAN_CHAINS) checks/xcheck_tb.sv tools/sim.mk
	@test -n "$(XCHECK_RTL)" || { echo "xcheck: no RTL"; exit 1; }
	@$(call xcheck,$(XCHECK_RTL),$(CHECKS_DIR)/xcheck/rtl,rtl,,$(XCHECK_PROBE_RTL))
	@flush=$$(awk '$$1 == "chain" && $$3 > longest { longest = $$3 } END { print longest + 0 }' $(SCAN_CHAINS)); \
	  test $$flush -gt 0 || { echo "xcheck netlist: no chains in $(SCAN_CHAINS)"; exit 1; }; \
	  $(call xcheck,$(XCHECK_NETLIST),$(CHECKS_DIR)/xcheck/netlist,netlist,+flush=$$flush,$(XCHECK_PROBE_NETLIST))

# FAULT RUNS
# Each check must fail on a copy with a known fault: a cut chain, two neighbouring
# flops swapped, and out_valid without its reset.
FAULTS_DIR := $(CHECKS_DIR)/faults

define expect_failure
	@( $(1) ) > $(FAULTS_DIR)/$(2).log 2>&1; status=$$?; \
	  tail -1 $(FAULTS_DIR)/$(2).log; \
	  if [ $$status -ne 0 ] && grep -q 'CHECK FAIL' $(FAULTS_DIR)/$(2).log; then echo "$(2): failed as it must"; \
	  else echo "$(2): the check did not fail on its fault"; exit 1; fi
endef

checks-faults: $(SCAN_NETLIST) $(SCAN_CHAINS) $(XCHECK_RTL) checks/faults.py checks/scan_shift_tb.sv checks/xcheck_tb.sv
	rm -rf $(FAULTS_DIR)
	mkdir -p $(FAULTS_DIR)/rtl
	$(PYTHON) checks/faults.py cut-chain --input $(SCAN_NETLIST) --chains $(SCAN_CHAINS) -o $(FAULTS_DIR)/cut.v
	$(PYTHON) checks/faults.py swap-flops --input $(SCAN_NETLIST) --chains $(SCAN_CHAINS) -o $(FAULTS_DIR)/swap.v
	cp $(XCHECK_RTL) $(FAULTS_DIR)/rtl/
	$(PYTHON) checks/faults.py drop-reset --register out_valid --input $(RTL_DIR)/swe_egress.sv \
	  -o $(FAULTS_DIR)/rtl/swe_egress.sv
	$(call expect_failure,$(call scan_check,$(FAULTS_DIR)/cut.v,$(SCAN_CHAINS),$(FAULTS_DIR)/scan-cut),scan-cut)
	$(call expect_failure,$(call scan_check,$(FAULTS_DIR)/swap.v,$(SCAN_CHAINS),$(FAULTS_DIR)/scan-swap),scan-swap)
	$(call expect_failure,$(call xcheck,$(addprefix $(FAULTS_DIR)/rtl/,$(notdir $(XCHECK_RTL))),$(FAULTS_DIR)/xcheck-reset,rtl),xcheck-reset)

# HELD VALUE ASSERTIONS
# The low-power revision's assertions on gated registers must pass on its RTL and fire
# on a copy with a wrong gate enable or a wrong bank write.
HELD_DIR ?= $(shell readlink -m $(BUILD))/held

.PHONY: held-check

held-check: checks/held_values.py checks/sram_gate_check.sv checks/previous_sample_check.sv design.json $(RTL_FILES) tb/swe_radon_tb.sv $(SRAM_MODEL)
	$(PYTHON) checks/held_values.py --rtl $(RTL_DIR) --out $(HELD_DIR) --pdk $(PDK_ROOT) --build-jobs $(THREADS)

# POWER-UP STATES
# The testbench runs on the base's RTL and on the revision's, with the block's registers,
# the SRAM model's words and the clock gate latches started from two random draws and from
# all ones. A register without reset that a gate holds keeps such a value, where a
# free-running one reloads it. A run passes only on BENCH PASS with exit status 0.
POWERUP_DIR ?= $(shell readlink -m $(BUILD))/powerup
POWERUP_REVISIONS := base lp
POWERUP_DEFINES_base :=
POWERUP_DEFINES_lp := SWE_LOW_POWER
POWERUP_STARTS := random1 random2 ones
POWERUP_TESTS := random.1 edges reset_min.1 malformed.1
POWERUP_TIMEOUT_S := 60
POWERUP_FILES = $(RTL_FILES) tb/swe_radon_tb.sv $(SRAM_MODEL) $(CELL_MODELS)
POWERUP_VERDICTS := $(foreach revision,$(POWERUP_REVISIONS),$(foreach start,$(POWERUP_STARTS), \
  $(foreach test,$(POWERUP_TESTS),$(POWERUP_DIR)/$(revision)/$(start)/$(test)/verdict.txt)))

# powerup_field,N,STEM is field N of REVISION/START/TEST.
powerup_field = $(word $(1),$(subst /, ,$(2)))

# A test named NAME.SEED runs +test=NAME +seed=SEED.
powerup_plusargs = +test=$(basename $(1)) $(patsubst .%,+seed=%,$(suffix $(1))) +period_ns=12

.PHONY: powerup-check powerup-runs

# Runs go THREADS at a time on one thread each, because more threads did not shorten one.
powerup-check: $(POWERUP_FILES) tools/sim.mk
	@test -n "$(strip $(RTL_FILES))" || { echo "FAIL  powerup-check: no RTL in $(RTL_DIR)"; exit 1; }
	@command -v $(SIM) > /dev/null || { echo "FAIL  powerup-check: no simulator $(SIM) on PATH"; exit 1; }
	rm -rf $(POWERUP_DIR)
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j $(THREADS) THREADS=1 SIM_TIMEOUT_S=$(POWERUP_TIMEOUT_S) powerup-runs; \
	  failed=0; \
	  for verdict in $(POWERUP_VERDICTS); do \
	    if [ -s $$verdict ]; then cat $$verdict; else echo "FAIL  $${verdict%/verdict.txt}: no verdict"; fi; \
	    grep -q '^PASS' $$verdict 2> /dev/null || failed=$$((failed + 1)); \
	  done; \
	  echo "powerup-check: $(words $(POWERUP_VERDICTS)) runs, $$failed failed, $$(( $$(date +%s) - start )) s, logs in $(POWERUP_DIR)"; \
	  test $$failed -eq 0

powerup-runs: $(POWERUP_VERDICTS)

$(POWERUP_DIR)/%/verdict.txt:
	@mkdir -p $(@D) && ln -sfn $(abspath tests) $(@D)/tests
	@name="$(subst /, ,$*)"; begin=$$(date +%s.%N); \
	  ( $(call sim_run_start,swe_radon_tb,$(@D),$(POWERUP_FILES),$(call powerup_plusargs,$(call powerup_field,3,$*)),$(POWERUP_DEFINES_$(call powerup_field,1,$*)),$(call powerup_field,2,$*),$(TOP)) ); \
	  status=$$?; log=$(@D)/sim.log; \
	  seconds=$$(awk -v begin=$$begin -v end=$$(date +%s.%N) 'BEGIN { printf "%5.1f", end - begin }'); \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q '^ERROR\|BENCH FAIL' $$log; then \
	    result="PASS  BENCH PASS"; \
	  elif [ $$status -eq 124 ]; then \
	    result="FAIL  timed out after $(POWERUP_TIMEOUT_S) s"; \
	  else \
	    verdict=$$(grep -m 1 -x 'BENCH FAIL.*' $$log); error=$$(grep -m 1 '^ERROR' $$log); \
	    result="FAIL  $${verdict:-no BENCH PASS (exit $$status)}$${error:+, $$error}"; \
	  fi; \
	  printf '%-4s  %-4s %-8s %-12s %s s  %s\n' $${result%% *} $$name "$$seconds" "$${result#*  }" > $@

# BASE NETLIST
# The late changes and the derivative's metal-only change name cells of the base's
# synthesized netlist, so the low-power revision's RTL changes must leave it as frozen.
BASE_NETLIST := $(BUILD)/synth/$(TOP).v
BASE_NETLIST_SHA256 := 817d8034cfd6b230f28ea9ea7a91842d1d238a895a5182bc0a88625f2065eba1

.PHONY: check-base-netlist

check-base-netlist:
	@test -s $(BASE_NETLIST) || { echo "FAIL  check-base-netlist: no netlist $(BASE_NETLIST)"; exit 1; }
	@sum=$$(sha256sum < $(BASE_NETLIST) | cut -d' ' -f1); \
	  if [ "$$sum" = "$(BASE_NETLIST_SHA256)" ]; then echo "PASS  base netlist $$sum"; \
	  else echo "FAIL  base netlist $$sum, frozen $(BASE_NETLIST_SHA256)"; exit 1; fi
