THREADS ?= 4
LANES ?= 16
TOP := swe_radon
PYTHON ?= python3

# SOURCES
RTL_DIR ?= rtl
RTL_ALL := $(sort $(wildcard $(RTL_DIR)/*.sv))
RTL_FILES ?= $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
SDC := constraints/$(TOP).sdc
SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc

# KIT
PDK_ROOT ?= /opt/pdk
SC_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SC_LIB_SLOW := $(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(SC_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
SC_LEF := $(SC_DIR)/lef/sky130_fd_sc_hd.lef
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_COUNT := 8
SRAM_KIT_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# BUILD AREA
# build/ may be a link to a cache folder that does not exist yet.
BUILD := build
$(shell mkdir -p "$$(readlink -m $(BUILD))")

# SRAM RUN-TIME VIEWS
# No sky130hd cell meets the kit's 0.04 ns limit on the address and mask pins at
# the slow corner. buf_12 beside the pin meets 0.05 ns at 9.5 fF (pin and short
# wire) with a 0.3 ns input slew, and buf_8 and buf_16 do at 8 fF. The table
# comes from sta -no_init -exit scripts/sram_pin_slew.tcl.
SRAM_PIN_TRANSITION := 0.05
VIEWS_DIR := $(BUILD)/views
SRAM_LIB := $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(VIEWS_DIR)/$(SRAM).lef

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_LIBS := $(SC_LIB_SLOW) $(SRAM_LIB)
SYNTH_LEFS := $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)

# EQUIVALENCE
# The flow sets EQUIV_NETLIST to its last netlist once it has one.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := $(shell readlink -m $(BUILD))/equiv

.PHONY: all views synth
all: synth

views: $(SRAM_LIB) $(SRAM_LEF)

$(SRAM_LIB) $(SRAM_LEF) &: scripts/sram_views.py
	$(PYTHON) scripts/sram_views.py --out $(VIEWS_DIR) --pin-transition $(SRAM_PIN_TRANSITION) \
	  --lib $(SRAM_KIT_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib --lef $(SRAM_KIT_DIR)/lef/$(SRAM).lef

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cells.rpt

$(SYNTH_DIR)/cells.rpt: $(SYNTH_NETLIST) scripts/netlist_report.py
	$(PYTHON) scripts/netlist_report.py $(SYNTH_NETLIST) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --macros $(SRAM_COUNT) --clock-gates $$(cat $(SYNTH_DIR)/clock_gates.txt) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

include tools/tools.mk
-include flow/flow.mk
-include flow/handoff.mk
include checks/checks.mk
include eco/eco.mk

# CONTINUOUS INTEGRATION
# The whole landing test: model, bench with coverage and mutants, the flow
# through global placement, equivalence of its netlist, the early sign-off run
# on the placed design, the floorplan check, the scan shift through every chain,
# the four-state check of the control outputs after reset, and the benches of
# the two late changes on their patched copies.
SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_DIR := $(BUILD)/ci

.PHONY: ci model-test function early
model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/place.def -j $(THREADS) --out $(CI_DIR)/early

ci: model-test function
	$(MAKE) place
	$(MAKE) eqcheck EQUIV_NETLIST=$(PNR_DIR)/place.v
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) scan-check
	$(MAKE) xcheck
	$(MAKE) eco1-bench
	$(MAKE) eco2-bench
