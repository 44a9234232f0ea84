THREADS ?= 4
LANES ?= $(if $(filter x2,$(GRADE)),32,16)
TOP := swe_radon
PYTHON ?= python3

# SOURCES
RTL_DIR ?= rtl
RTL_ALL := $(sort $(wildcard $(RTL_DIR)/*.sv))
RTL_FILES ?= $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))

# LAYOUTS
# GRADE=83 (the default) is the 83.3 MHz layout of release 1.0 and its late changes,
# GRADE=100 the 100 MHz grade in the same outline, and GRADE=compact the 83.3 MHz
# derivative in the 4,100 x 1,025 um slot. A layout has its own sign-off
# configuration, flow settings (flow/grade_GRADE.tcl) and build folders; the RTL is
# the same for every layout. The derivative keeps the base's constraints and netlist.
# GRADE=x2 is the double-rate derivative in the 5,640 x 1,410 um slot: the same RTL
# read with SWE_DOUBLE_RATE defined, on sixteen 1 KB macros with 32 lanes.
GRADE ?= 83
ifeq ($(GRADE),83)
CONFIG := $(TOP)
GRADE_SUFFIX :=
else
CONFIG := $(TOP)_$(GRADE)
GRADE_SUFFIX := _$(GRADE)
endif
GRADE_SETTINGS := flow/grade_$(GRADE).tcl
SDC_NAME_compact := $(TOP)
# The low-power revision is the base's RTL built with SWE_LOW_POWER defined, in the
# base's outline and pins and under its constraints (doc/plan.rst).
SDC_NAME_lp := $(TOP)
RTL_DEFINES_lp := SWE_LOW_POWER
RTL_DEFINES_x2 := SWE_DOUBLE_RATE
RTL_DEFINES := $(RTL_DEFINES_$(GRADE))
SDC_NAME := $(or $(SDC_NAME_$(GRADE)),$(CONFIG))
SDC := constraints/$(SDC_NAME).sdc
SDC_FUNC := constraints/$(SDC_NAME)_func.sdc
SDC_SHIFT := constraints/$(SDC_NAME)_shift.sdc

# KIT
PDK_ROOT ?= /opt/pdk
SC_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SC_LIB_SLOW := $(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(SC_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
SC_LEF := $(SC_DIR)/lef/sky130_fd_sc_hd.lef
SRAM_x2 := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_COUNT_x2 := 16
SRAM := $(or $(SRAM_$(GRADE)),sky130_sram_2kbyte_1rw1r_32x512_8)
SRAM_COUNT := $(or $(SRAM_COUNT_$(GRADE)),8)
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
SYNTH_DIR := $(BUILD)/synth$(if $(filter compact,$(GRADE)),,$(GRADE_SUFFIX))
PNR_DIR := $(BUILD)/pnr$(GRADE_SUFFIX)
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_LIBS := $(SC_LIB_SLOW) $(SRAM_LIB)
SYNTH_LEFS := $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)

# EQUIVALENCE
# The flow sets EQUIV_NETLIST to its last netlist once it has one.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := $(shell readlink -m $(BUILD))/equiv$(GRADE_SUFFIX)

.PHONY: all views synth grade-design
all: synth

# DESIGN DESCRIPTION OF A GRADE
# A grade other than 83 takes design.json with its own clock period and constraints.
GRADE_PERIOD_100 := 10.0
GRADE_PERIOD_compact := 12.0
GRADE_PERIOD_lp := 12.0
GRADE_PERIOD_x2 := 12.0
GRADE_DESIGN := $(BUILD)/grade$(GRADE_SUFFIX)/design.json
grade-design: $(if $(GRADE_SUFFIX),$(GRADE_DESIGN))

$(BUILD)/grade_%/design.json: design.json scripts/grade_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/grade_design.py --design design.json --period $(GRADE_PERIOD_$*) \
	  --sdc constraints/$(or $(SDC_NAME_$*),$(TOP)_$*).sdc --settings flow/grade_$*.tcl \
	  $(addprefix --define ,$(RTL_DEFINES_$*)) $(addprefix --macro ,$(SRAM_$*)) --out $@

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
include checks/x2.mk
include scripts/sram_activity.mk
include eco/eco.mk
include flow/figures.mk

# CONTINUOUS INTEGRATION
# The whole landing test: model, bench with coverage and mutants, the flow
# through global placement, equivalence of its netlist, the early sign-off run
# on the placed design, the floorplan check, the scan shift through every chain,
# the four-state check of the control outputs after reset, the bench from random and
# all-one power-up states on the base's and the low-power revision's RTL, the benches
# of the two late changes on their patched copies, the 100 MHz grade's bench,
# placement, floorplan check and early run, the placement, floorplan and spare checks
# and early run of the compact and the double-rate derivatives, and the low-power
# revision's bench and held-value check, and the double-rate derivative's benches
# and mutants.
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-100 ci-compact ci-lp ci-x2 model-test function early
model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/gen_cases.py --lanes 32 --check

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/function

early: place grade-design
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/place.def -j $(THREADS) --out $(CI_DIR)/early$(GRADE_SUFFIX)

# The compact derivative: its placement with spares, floorplan and spare checks, and early run.
ci-compact:
	$(MAKE) place GRADE=compact
	$(MAKE) check-floorplan GRADE=compact
	$(PYTHON) checks/spares.py --def $(BUILD)/pnr_compact/place.def --spares $(BUILD)/pnr_compact/spares.txt \
	  --settings $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/grade_compact.tcl
	$(MAKE) early GRADE=compact

# The 100 MHz grade: the locked bench at 10.0 ns, the placement and its early run.
ci-100:
	$(MAKE) grade-design GRADE=100
	signoff run signoff/$(TOP)_100.toml --only lock,design,bench -j $(THREADS) --out $(CI_DIR)/function_100
	$(MAKE) place GRADE=100
	$(MAKE) check-floorplan GRADE=100
	$(MAKE) early GRADE=100

# The double-rate derivative: the locked bench on its RTL, which must miss on the base's rate
# alone (a listed miss), the bench with the derivative's own rate figures and cases, the
# mutants of its changed RTL, and its placement with spares, floorplan and spare checks
# and early run.
ci-x2:
	$(MAKE) grade-design GRADE=x2
	signoff run signoff/$(TOP)_x2.toml --only lock,design,bench -j $(THREADS) --out $(CI_DIR)/function_x2
	$(PYTHON) scripts/rate_misses.py --report $(CI_DIR)/function_x2/report.json --design $(BUILD)/grade_x2/design.json
	$(MAKE) x2-bench
	$(MAKE) x2-mutants
	$(MAKE) place GRADE=x2
	$(MAKE) check-floorplan GRADE=x2
	$(PYTHON) checks/spares.py --def $(BUILD)/pnr_x2/place.def --spares $(BUILD)/pnr_x2/spares.txt \
	  --settings $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/grade_x2.tcl
	$(MAKE) early GRADE=x2

# The low-power revision: the locked bench on its RTL and the held-value assertions.
ci-lp:
	$(MAKE) grade-design GRADE=lp
	signoff run signoff/$(TOP)_lp.toml --only lock,design,bench -j $(THREADS) --out $(CI_DIR)/function_lp
	$(MAKE) held-check

ci: model-test function
	$(MAKE) place
	$(MAKE) check-base-netlist
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/place.v
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) scan-check
	$(MAKE) xcheck
	$(MAKE) powerup-check
	$(MAKE) eco1-bench
	$(MAKE) eco2-bench
	$(MAKE) ci-100
	$(MAKE) ci-compact
	$(MAKE) ci-lp
	$(MAKE) ci-x2

# SIGN-OFF OF EVERY REVISION
# make signoff rebuilds the base to GDS, takes a fresh snapshot of it, applies both late
# changes to that snapshot, builds the 100 MHz grade, the compact derivative, the
# low-power revision and the double-rate derivative to GDS, takes a snapshot of the
# compact derivative for its metal-only revisions, and then signs off the nine
# configurations, each with the sign-off command and the project's own checks. Every
# step runs whatever failed before it, and any failure fails the whole.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv with the rows of all nine.
# Two runs go side by side: with four, the routing check's tiles (up to 7.2 GB each) ran
# the 47 GB machine out of memory.
SIGNOFF_FLAGS ?=
VERDICTS := $(BUILD)/signoff/verdicts
ECO_SIGNOFF_FLAGS = $(SIGNOFF_FLAGS)

# step,REVISION,LABEL,COMMAND
define step
	@log=$(VERDICTS)/$(1)-$(2).log; start=$$(date +%s); \
	  if { $(3) ; } > $$log 2>&1; then result=pass; else result=FAIL; fi; \
	  echo "$$result $(2) ($$(( $$(date +%s) - start )) s)" >> $(VERDICTS)/$(1).txt; \
	  echo "$(1): $$result $(2)"
endef

# verdict,REVISION,SIGNOFF_LOG
define verdict
	@line=$$(grep -E '^SIGNOFF ' $(2) 2>/dev/null | tail -n 1); \
	  case "$$line" in "SIGNOFF PASS"*) result=pass ;; *) result=FAIL ;; esac; \
	  echo "$$result signoff: $${line:-no verdict in $(2)}" >> $(VERDICTS)/$(1).txt
endef

.PHONY: signoff signoff-base signoff-100 signoff-compact signoff-lp signoff-x2 signoff-grade signoff-eco1 signoff-eco2

# Each grade signs off its own layout under its own configuration.
signoff-base:
	$(MAKE) signoff-grade GRADE=83

signoff-100:
	$(MAKE) signoff-grade GRADE=100

signoff-compact:
	$(MAKE) signoff-grade GRADE=compact

signoff-lp:
	$(MAKE) signoff-grade GRADE=lp

signoff-x2:
	$(MAKE) signoff-grade GRADE=x2

signoff-grade:
	@mkdir -p $(VERDICTS) && rm -f $(VERDICTS)/$(CONFIG).txt
	$(call step,$(CONFIG),signoff-run,$(MAKE) grade-design GRADE=$(GRADE) && signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full$(GRADE_SUFFIX))
	$(call verdict,$(CONFIG),$(VERDICTS)/$(CONFIG)-signoff-run.log)
	$(call step,$(CONFIG),equiv,$(MAKE) equiv GRADE=$(GRADE) EQUIV_NETLIST=$(PNR_DIR)/final.v)
	$(call step,$(CONFIG),scan-check,$(MAKE) scan-check GRADE=$(GRADE) SCAN_NETLIST=$(PNR_DIR)/final.v)
	$(call step,$(CONFIG),xcheck,$(MAKE) xcheck GRADE=$(GRADE) SCAN_NETLIST=$(PNR_DIR)/final.v)
	$(call step,$(CONFIG),floorplan,$(PYTHON) checks/floorplan.py --routed --def $(PNR_DIR)/final.def --settings $(FLOW_DIR)/settings.tcl $(GRADE_SETTINGS) --lef $(LEF_FILES))
	$(call step,$(CONFIG),clock-tree,$(MAKE) check-clock-tree GRADE=$(GRADE))
	$(if $(filter compact x2,$(GRADE)),$(call step,$(CONFIG),spares,$(PYTHON) checks/spares.py --def $(PNR_DIR)/final.def \
	  --spares $(PNR_DIR)/spares.txt --settings $(FLOW_DIR)/settings.tcl $(GRADE_SETTINGS)))
	$(if $(filter lp x2,$(GRADE)),$(call step,$(CONFIG),root-slack,$(MAKE) root-slack GRADE=$(GRADE)))
	$(if $(filter x2,$(GRADE)),$(call step,$(CONFIG),rate-bench,$(MAKE) x2-bench))
	$(if $(filter x2,$(GRADE)),$(call step,$(CONFIG),equiv-mutant-fails,$(MAKE) x2-equiv-mutant X2_EQUIV_NETLIST=$(PNR_DIR)/final.v))
	$(if $(filter lp,$(GRADE)),$(call step,$(CONFIG),gate-duty,$(MAKE) gate-duty GRADE=$(GRADE)))

# GATE DUTY
# The open share of each clock gate that the low-power revision adds, from the power
# breakdown of its sign-off run, against the bounds that the interface gives.
.PHONY: gate-duty
gate-duty:
	@mkdir -p $(BUILD)/signoff/duty$(GRADE_SUFFIX)
	$(PYTHON) scripts/power_breakdown.py --name $(CONFIG) --macro-mw 6.0 --report $(BUILD)/signoff/full$(GRADE_SUFFIX)/report.json \
	  --instances $(BUILD)/signoff/full$(GRADE_SUFFIX)/power/instances.tsv --netlist $(BUILD)/signoff/full$(GRADE_SUFFIX)/layout/final.v \
	  --activity $(BUILD)/signoff/full$(GRADE_SUFFIX)/activity/activity.tcl --json $(BUILD)/signoff/duty$(GRADE_SUFFIX)/power.json
	$(PYTHON) checks/gate_duty.py $(BUILD)/signoff/duty$(GRADE_SUFFIX)/power.json

# The derivative's metal-only revisions: the layout change on the layout before it, its
# sign-off run from its own copy of the sources, and the own checks. compact-eco2 starts
# from compact-eco1's routed layout, so signoff-compact-ecos runs the two in turn.
.PHONY: signoff-compact-ecos signoff-compact-eco1 signoff-compact-eco2
signoff-compact-ecos:
	$(MAKE) signoff-compact-eco1
	$(MAKE) signoff-compact-eco2

signoff-compact-eco1 signoff-compact-eco2: signoff-compact-eco%:
	@mkdir -p $(VERDICTS) && rm -f $(VERDICTS)/$(TOP)_compact-eco$*.txt
	$(call step,$(TOP)_compact-eco$*,layout,$(MAKE) compact-eco$*-layout && $(MAKE) compact-eco$*-reports)
	$(call step,$(TOP)_compact-eco$*,signoff-run,$(MAKE) compact-eco$*-signoff)
	$(call verdict,$(TOP)_compact-eco$*,$(VERDICTS)/$(TOP)_compact-eco$*-signoff-run.log)
	$(call step,$(TOP)_compact-eco$*,equiv,$(MAKE) compact-eco$*-equiv)
	$(if $(filter 2,$*),$(call step,$(TOP)_compact-eco$*,equiv-eco1-fails,$(MAKE) compact-eco2-equiv-eco1))
	$(if $(filter 2,$*),$(call step,$(TOP)_compact-eco$*,equiv-mutant-fails,$(MAKE) compact-eco2-equiv-mutant))
	$(call step,$(TOP)_compact-eco$*,scan-check,$(MAKE) compact-eco$*-scan)
	$(call step,$(TOP)_compact-eco$*,xcheck,$(MAKE) compact-eco$*-xcheck)
	$(call step,$(TOP)_compact-eco$*,floorplan,$(MAKE) compact-eco$*-floorplan)
	$(call step,$(TOP)_compact-eco$*,spares,$(MAKE) compact-eco$*-spares)
	$(call step,$(TOP)_compact-eco$*,clock-tree,$(MAKE) compact-eco$*-clock-tree)
	$(call step,$(TOP)_compact-eco$*,root-slack,$(MAKE) compact-eco$*-root)
	$(if $(filter 2,$*),$(call step,$(TOP)_compact-eco$*,paths,$(MAKE) compact-eco2-paths))
	$(if $(filter 1,$*),$(call step,$(TOP)_compact-eco$*,eco2-count,$(MAKE) compact-eco2-count))

signoff-eco1 signoff-eco2: signoff-eco%:
	@mkdir -p $(VERDICTS) && rm -f $(VERDICTS)/$(TOP)-eco$*.txt
	$(call step,$(TOP)-eco$*,layout,$(MAKE) eco$*-layout && $(MAKE) eco$*-reports)
	$(call step,$(TOP)-eco$*,signoff-run,$(MAKE) eco$*-signoff)
	$(call verdict,$(TOP)-eco$*,$(VERDICTS)/$(TOP)-eco$*-signoff-run.log)
	$(call step,$(TOP)-eco$*,equiv,$(MAKE) eco$*-equiv)
	$(call step,$(TOP)-eco$*,scan-check,$(MAKE) eco$*-scan)
	$(call step,$(TOP)-eco$*,xcheck,$(MAKE) eco$*-xcheck)
	$(call step,$(TOP)-eco$*,floorplan,$(MAKE) eco$*-floorplan)
	$(call step,$(TOP)-eco$*,clock-tree,$(MAKE) eco$*-clock-tree)
	$(call step,$(TOP)-eco$*,root-slack,$(MAKE) eco$*-root)

signoff:
	@start=$$(date +%s); rm -rf $(VERDICTS); mkdir -p $(VERDICTS); \
	  $(MAKE) base-layout && $(MAKE) eco-base && $(MAKE) $(ECO_LEAVES) || { echo "signoff: the base layout failed"; exit 1; }; \
	  $(MAKE) base-layout GRADE=100 || echo "FAIL layout" >> $(VERDICTS)/$(TOP)_100.txt; \
	  $(MAKE) base-layout GRADE=compact && $(MAKE) compact-base || \
	    { echo "FAIL layout" >> $(VERDICTS)/$(TOP)_compact.txt; for revision in 1 2; do echo "FAIL no derivative" >> $(VERDICTS)/$(TOP)_compact-eco$$revision.txt; done; }; \
	  $(MAKE) base-layout GRADE=lp || echo "FAIL layout" >> $(VERDICTS)/$(TOP)_lp.txt; \
	  $(MAKE) base-layout GRADE=x2 || echo "FAIL layout" >> $(VERDICTS)/$(TOP)_x2.txt; \
	  $(MAKE) -j 2 $$(test -s $(VERDICTS)/$(TOP)_compact.txt || echo signoff-compact-ecos) signoff-base \
	    $$(test -s $(VERDICTS)/$(TOP)_100.txt || echo signoff-100) signoff-eco1 signoff-eco2 \
	    $$(test -s $(VERDICTS)/$(TOP)_compact.txt || echo signoff-compact) \
	    $$(test -s $(VERDICTS)/$(TOP)_lp.txt || echo signoff-lp) \
	    $$(test -s $(VERDICTS)/$(TOP)_x2.txt || echo signoff-x2); \
	  if echo " $(SIGNOFF_FLAGS) " | grep -q -- " --record "; then \
	    for revision in eco1 eco2; do \
	      $(PYTHON) scripts/merge_record.py --into runs/signoff.csv --from $(BUILD)/$$revision/src/runs/signoff.csv \
	        --name $(TOP)-$$revision || echo "FAIL record merge" >> $(VERDICTS)/$(TOP)-$$revision.txt; \
	    done; \
	    for revision in 1 2; do \
	      $(PYTHON) scripts/merge_record.py --into runs/signoff.csv --from $(BUILD)/compact-eco$$revision/src/runs/signoff.csv \
	        --name $(TOP)_compact-eco$$revision || echo "FAIL record merge" >> $(VERDICTS)/$(TOP)_compact-eco$$revision.txt; \
	    done; \
	    for revision in $(TOP) $(TOP)_100 $(TOP)_compact $(TOP)_lp $(TOP)_x2; do \
	      grep -q "^$$revision," runs/signoff.csv || echo "FAIL no record in runs/signoff.csv" >> $(VERDICTS)/$$revision.txt; \
	    done; \
	  fi; \
	  echo; echo "Base snapshot: $$(head -1 $(ECO_BASE)/base.sha256)"; \
	  status=0; \
	  for revision in $(TOP) $(TOP)-eco1 $(TOP)-eco2 $(TOP)_100 $(TOP)_compact $(TOP)_compact-eco1 $(TOP)_compact-eco2 $(TOP)_lp $(TOP)_x2; do \
	    file=$(VERDICTS)/$$revision.txt; \
	    echo "== $$revision"; cat $$file 2>/dev/null || echo "FAIL nothing ran"; \
	    if [ -s $$file ] && ! grep -qv '^pass' $$file; then verdict="SIGNOFF PASS and own checks pass"; \
	    else verdict="NOT SIGNED OFF"; status=1; fi; \
	    echo "$$revision: $$verdict" >> $(VERDICTS)/summary.txt; \
	  done; \
	  echo; cat $(VERDICTS)/summary.txt; \
	  echo "signoff: $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	  exit $$status

# TREE ROOT AND RUNNING MAXIMUM
# What a grade's routed layout leaves on the two cones that a late change touches, at ss
# with the slow extraction, against the grade's flow constraints.
.PHONY: root-slack
root-slack: $(PNR_DIR)/final-reports.log eco/root_slack.tcl
	DB=$(PNR_DIR)/final.odb SPEF=$(PNR_DIR)/final_slow.spef TOP=$(TOP) SDC=$(SDC) LIBS="$(SC_LIB_SLOW) $(SRAM_LIB)" \
	  $(PNR_RUN) -log $(PNR_DIR)/root.log eco/root_slack.tcl > /dev/null 2>&1 || { tail -5 $(PNR_DIR)/root.log; exit 1; }
	test $$(grep -c "endpoints, worst slack" $(PNR_DIR)/root.log) -eq 2 || { tail -5 $(PNR_DIR)/root.log; exit 1; }
	grep "endpoints, worst slack" $(PNR_DIR)/root.log

# SCRATCH SESSION
# make flow-run SCRIPT=path DB=path runs an own script on a stage's database with the
# flow's environment.
.PHONY: flow-run
flow-run:
	$(FLOW_ENV) $(CORNER_ENV) DB=$(DB) $(PNR_RUN) -log $(PNR_DIR)/$(notdir $(basename $(SCRIPT))).log $(SCRIPT)
