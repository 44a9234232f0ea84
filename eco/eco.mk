# ECO REVISIONS
# Each revision is a copy of the sources in build/eco1/src or build/eco2/src with
# its patches applied. eco2 is applied on top of eco1. The base files are never
# patched in place, so that make still rebuilds the frozen database.
ECO_SOURCES := rtl model tests tb doc constraints flow signoff design.json runs/signoff.csv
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

# BASE SNAPSHOT
# make eco-base copies the routed base, with the netlist it was made from and its scan
# chain listing, so that both revisions start from the same database while the base moves
# on. The copy is taken only when asked for, and its sums are printed, so that a run can
# show which base its revisions were built on.
ECO_BASE := $(BUILD)/eco-base
ECO_BASE_FILES := final.odb final.def final.v final.gds final_slow.spef final_typical.spef final_fast.spef scan_chains.txt
ECO_LEAVES := $(ECO_BASE)/clock_leaves_tt.tsv

.PHONY: eco-base
eco-base:
	@for file in $(addprefix $(PNR_DIR)/,$(ECO_BASE_FILES)) $(SYNTH_NETLIST); do \
	  test -s $$file || { echo "eco-base: $$file is missing, route the base first"; exit 1; }; \
	done
	rm -rf $(ECO_BASE)
	mkdir -p $(ECO_BASE)
	cp -p $(addprefix $(PNR_DIR)/,$(ECO_BASE_FILES)) $(ECO_BASE)/
	cp -p $(SYNTH_NETLIST) $(ECO_BASE)/synth.v
	cd $(ECO_BASE) && sha256sum $(ECO_BASE_FILES) synth.v > base.sha256
	@echo "eco-base: snapshot of $(PNR_DIR), final.odb $$(cut -c1-12 $(ECO_BASE)/base.sha256 | head -1)"

$(ECO_BASE)/final.odb:
	@echo "eco: no base snapshot in $(ECO_BASE), run make eco-base after the base is routed"; exit 1

# The leaves of the base's clock tree at tt, which the layout change chooses from.
$(ECO_LEAVES): $(ECO_BASE)/final.odb checks/clock_leaves.tcl
	DB=$(ECO_BASE)/final.odb LIB_FILES="$(TYPICAL_LIB_FILES)" SDC_FILES=$(SDC_FUNC) SPEF=$(ECO_BASE)/final_typical.spef \
	  CORNER=tt_025C_1v80 OUT=$@.tmp $(PNR_RUN) -log $(ECO_BASE)/clock_leaves.log checks/clock_leaves.tcl
	mv $@.tmp $@

# LAYOUT CHANGE
# The registers that each RTL change reaches. Synthesis restructures logic that did not
# change as well, so only these endpoints take the revision's logic.
ECO1_REGISTERS := ^u_line_sum\.(partial|root_fraction)\[
ECO2_REGISTERS := ^u_line_sum\.(partial|root_fraction)\[|^u_egress\.out_data\[31\]

.PHONY: eco1-layout eco2-layout eco1-equiv eco2-equiv eco1-scan eco2-scan eco1-reports eco2-reports
.PHONY: eco1-signoff eco2-signoff eco1-xcheck eco2-xcheck eco1-floorplan eco2-floorplan
.PHONY: eco1-clock-tree eco2-clock-tree
eco1-layout eco2-layout: eco%-layout: eco%-synth $(ECO_BASE)/final.odb $(ECO_LEAVES)
	rm -rf $(BUILD)/eco$*/pnr
	mkdir -p $(BUILD)/eco$*/pnr
	@echo "eco$*: base snapshot final.odb $$(cut -c1-12 $(ECO_BASE)/base.sha256 | head -1)"
	$(PYTHON) eco/eco_patch.py --base $(ECO_BASE)/synth.v --revision $(BUILD)/eco$*/synth/$(TOP).v \
	  --routed $(ECO_BASE)/final.v $(addprefix --lib ,$(SC_LIB_SLOW) $(SRAM_LIB)) \
	  --registers '$(ECO$*_REGISTERS)' --prefix eco$* -o $(BUILD)/eco$*/pnr/patch.tcl
	$(FLOW_ENV) $(CORNER_ENV) RESULTS=$(BUILD)/eco$*/pnr DB=$(ECO_BASE)/final.odb ECO_PATCH=$(BUILD)/eco$*/pnr/patch.tcl \
	  SCAN_CHAINS=$(ECO_BASE)/scan_chains.txt LEAVES=$(ECO_LEAVES) $(PNR_RUN) -log $(BUILD)/eco$*/pnr/eco.log $(FLOW_DIR)/eco.tcl
	$(PYTHON) $(FLOW_DIR)/gds.py --def $(BUILD)/eco$*/pnr/final.def --tech $(KLAYOUT_TECH) --lef $(LEF_FILES) \
	  --gds $(GDS_FILES) --top $(TOP) --out $(BUILD)/eco$*/pnr/final.tmp.gds
	mv $(BUILD)/eco$*/pnr/final.tmp.gds $(BUILD)/eco$*/pnr/final.gds

# EQUIVALENCE, SCAN AND SIGN-OFF
# The layout netlist is proved against the revision's RTL, and its chains are shifted
# through with the updated listing. The base flow's stages point at a folder of their own,
# or make would rebuild the revision's layout from its RTL in place of the changed one.
ECO_CHECK_VARIABLES = BUILD=$(BUILD)/eco$* PNR_DIR=$(BUILD)/eco$*/unused-flow

eco1-equiv eco2-equiv: eco%-equiv:
	test -f $(BUILD)/eco$*/pnr/final.v
	$(MAKE) equiv $(ECO_CHECK_VARIABLES) RTL_DIR=$(BUILD)/eco$*/src/rtl EQUIV_NETLIST=$(BUILD)/eco$*/pnr/final.v

eco1-scan eco2-scan: eco%-scan:
	test -f $(BUILD)/eco$*/pnr/final.v
	$(MAKE) scan-check $(ECO_CHECK_VARIABLES) SCAN_NETLIST=$(BUILD)/eco$*/pnr/final.v \
	  SCAN_CHAINS=$(BUILD)/eco$*/pnr/scan_chains.txt

eco1-xcheck eco2-xcheck: eco%-xcheck:
	test -f $(BUILD)/eco$*/pnr/final.v
	$(MAKE) xcheck $(ECO_CHECK_VARIABLES) RTL_DIR=$(BUILD)/eco$*/src/rtl XCHECK_NETLIST=$(BUILD)/eco$*/pnr/final.v \
	  SCAN_NETLIST=$(BUILD)/eco$*/pnr/final.v SCAN_CHAINS=$(BUILD)/eco$*/pnr/scan_chains.txt

eco1-floorplan eco2-floorplan: eco%-floorplan:
	$(PYTHON) checks/floorplan.py --routed --def $(BUILD)/eco$*/pnr/final.def --settings $(FLOW_DIR)/settings.tcl $(GRADE_SETTINGS) \
	  --lef $(LEF_FILES)

eco1-clock-tree eco2-clock-tree: eco%-clock-tree: $(CLOCK_TREE_SCRIPTS)
	test -f $(BUILD)/eco$*/pnr/final_typical.spef
	$(call clock_tree_check,$(BUILD)/eco$*/pnr,$(BUILD)/eco$*/clock-skew-and-leaves.rst,eco$*-clock-tree)

# Extracted timing at both corners, as the base reports its own.
eco1-reports eco2-reports: eco%-reports:
	test -f $(BUILD)/eco$*/pnr/final.odb
	$(FLOW_ENV) $(CORNER_ENV) PDK_ROOT=$(PDK_ROOT) RESULTS=$(BUILD)/eco$*/pnr DB=$(BUILD)/eco$*/pnr/final.odb \
	  $(PNR_RUN) -log $(BUILD)/eco$*/pnr/final-reports.log $(FLOW_DIR)/final_reports.tcl

# Root and running-maximum slack of the routed base and the revision, extracted, at ss.
.PHONY: eco1-root eco2-root
eco1-root eco2-root: eco%-root:
	for db in $(ECO_BASE)/final.odb $(BUILD)/eco$*/pnr/final.odb; do \
	  DB=$$db SPEF=$$(dirname $$db)/final_slow.spef TOP=$(TOP) SDC=$(SDC) LIBS="$(SC_LIB_SLOW) $(SRAM_LIB)" \
	    $(PNR_RUN) -log $(BUILD)/eco$*/root.log eco/root_slack.tcl > /dev/null 2>&1 || { tail -5 $(BUILD)/eco$*/root.log; exit 1; }; \
	  test $$(grep -c "endpoints, worst slack" $(BUILD)/eco$*/root.log) -eq 2 || { tail -5 $(BUILD)/eco$*/root.log; exit 1; }; \
	  echo "$$db"; \
	  grep "endpoints, worst slack" $(BUILD)/eco$*/root.log; \
	done

# Worst root path of the base and the revision, extracted, at ss, with the place of each stage.
.PHONY: eco1-root-path eco2-root-path
eco1-root-path eco2-root-path: eco%-root-path:
	for db in $(ECO_BASE)/final.odb $(BUILD)/eco$*/pnr/final.odb; do \
	  log=$(BUILD)/eco$*/root-path-$$(basename $$(dirname $$db)).log; \
	  DB=$$db SPEF=$$(dirname $$db)/final_slow.spef SDC=$(SDC) LIBS="$(SC_LIB_SLOW) $(SRAM_LIB)" \
	    $(PNR_RUN) -log $$log eco/root_path.tcl > /dev/null 2>&1 || { tail -5 $$log; exit 1; }; \
	  grep -q "^Driver" $$log || { tail -5 $$log; exit 1; }; \
	  echo "$$db"; \
	  sed -n '/^Startpoint/,$$p' $$log; \
	done

# The run starts in the copy, so a run with ECO_SIGNOFF_FLAGS=--record writes the copy's
# runs/signoff.csv, whose rows for the revision are then added to the project's.
ECO_SIGNOFF_FLAGS ?=

eco1-signoff eco2-signoff: eco%-signoff:
	cd $(BUILD)/eco$*/src && signoff run signoff/$(TOP)-eco$*.toml -j $(THREADS) $(ECO_SIGNOFF_FLAGS) \
	  --out $(CURDIR)/$(BUILD)/signoff/eco$*

# METAL-ONLY CHANGE ON THE COMPACT DERIVATIVE
# make compact-base copies the derivative's routed layout, with its scan chain and spare
# listings. The rounding change is mapped by hand onto that layout's spare cells
# (COMPACT_ECO1_MAP, one of eco/compact_eco1/*.map) and routed in metal only. The
# revision has its own copy of the sources with the eco1 patches, and its own synthesis,
# so that it can run beside eco1, and its sign-off run starts in that copy.
COMPACT_BASE := $(BUILD)/compact-base
COMPACT_BASE_FILES := final.odb final.def final.v final.gds final_slow.spef final_typical.spef final_fast.spef \
  scan_chains.txt spares.txt
COMPACT_ECO1 := $(BUILD)/compact-eco1
COMPACT_ECO1_MAP ?= eco/compact_eco1/or2.map
COMPACT_SETTINGS := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/grade_compact.tcl
COMPACT_DESIGN := $(COMPACT_ECO1)/src/build/grade_compact/design.json

.PHONY: compact-base compact-eco1-layout compact-eco1-reports compact-eco1-changes compact-eco1-equiv
.PHONY: compact-eco1-scan compact-eco1-xcheck compact-eco1-floorplan compact-eco1-clock-tree compact-eco1-root
.PHONY: compact-eco1-spares compact-eco1-signoff compact-eco1-round compact-eco2-count compact-eco1-design

compact-base:
	@for file in $(addprefix $(BUILD)/pnr_compact/,$(COMPACT_BASE_FILES)); do \
	  test -s $$file || { echo "compact-base: $$file is missing, route the derivative first"; exit 1; }; \
	done
	rm -rf $(COMPACT_BASE)
	mkdir -p $(COMPACT_BASE)
	cp -p $(addprefix $(BUILD)/pnr_compact/,$(COMPACT_BASE_FILES)) $(COMPACT_BASE)/
	cd $(COMPACT_BASE) && sha256sum $(COMPACT_BASE_FILES) > base.sha256
	@echo "compact-base: snapshot of $(BUILD)/pnr_compact, final.def $$(sed -n 2p $(COMPACT_BASE)/base.sha256 | cut -c1-12)"

$(COMPACT_BASE)/final.odb:
	@echo "compact-eco1: no snapshot in $(COMPACT_BASE), run make compact-base after the derivative is routed"; exit 1

.PHONY: compact-eco1-src compact-eco1-synth
compact-eco1-src:
	$(call eco_source,$(patsubst $(BUILD)/%,%,$(COMPACT_ECO1)),$(ECO1_PATCHES))

compact-eco1-synth: compact-eco1-src
	$(MAKE) synth RTL_DIR=$(COMPACT_ECO1)/src/rtl BUILD=$(COMPACT_ECO1)

# LAYOUT CHANGE
compact-eco1-layout: compact-eco1-synth $(COMPACT_BASE)/final.odb
	rm -rf $(COMPACT_ECO1)/pnr
	mkdir -p $(COMPACT_ECO1)/pnr
	@echo "compact-eco1: snapshot final.def $$(sed -n 2p $(COMPACT_BASE)/base.sha256 | cut -c1-12), map $(COMPACT_ECO1_MAP)"
	$(PYTHON) eco/spare_map.py --def $(COMPACT_BASE)/final.def --spares $(COMPACT_BASE)/spares.txt --map $(COMPACT_ECO1_MAP) \
	  -o $(COMPACT_ECO1)/pnr/patch.tcl --taken $(COMPACT_ECO1)/pnr/spares_taken.txt | tee $(COMPACT_ECO1)/pnr/map.log
	$(FLOW_ENV) $(CORNER_ENV) GRADE_SETTINGS=$(FLOW_DIR)/grade_compact.tcl RESULTS=$(COMPACT_ECO1)/pnr \
	  DB=$(COMPACT_BASE)/final.odb ECO_PATCH=$(COMPACT_ECO1)/pnr/patch.tcl \
	  $(PNR_RUN) -log $(COMPACT_ECO1)/pnr/eco.log $(FLOW_DIR)/eco_metal.tcl
	$(PYTHON) eco/splice_def.py $(COMPACT_ECO1)/pnr/patched.def $(COMPACT_ECO1)/pnr/scratch.def \
	  --nets $(COMPACT_ECO1)/pnr/rerouted_nets.txt -o $(COMPACT_ECO1)/pnr/final.def
	$(FLOW_ENV) GRADE_SETTINGS=$(FLOW_DIR)/grade_compact.tcl RESULTS=$(COMPACT_ECO1)/pnr \
	  $(PNR_RUN) -log $(COMPACT_ECO1)/pnr/final.log $(FLOW_DIR)/eco_metal_final.tcl
	cp $(COMPACT_BASE)/scan_chains.txt $(COMPACT_BASE)/spares.txt $(COMPACT_ECO1)/pnr/
	$(PYTHON) $(FLOW_DIR)/gds.py --def $(COMPACT_ECO1)/pnr/final.def --tech $(KLAYOUT_TECH) --lef $(LEF_FILES) \
	  --gds $(GDS_FILES) --top $(TOP) --out $(COMPACT_ECO1)/pnr/final.tmp.gds
	mv $(COMPACT_ECO1)/pnr/final.tmp.gds $(COMPACT_ECO1)/pnr/final.gds
	$(MAKE) compact-eco1-changes

# What changed between the two DEFs, layer by layer. A changed cell, or any net rerouted
# beyond those that the edits touched, fails the layout.
compact-eco1-changes:
	$(PYTHON) eco/def_diff.py $(COMPACT_BASE)/final.def $(COMPACT_ECO1)/pnr/final.def --lef $(LEF_FILES) \
	  --spares $(COMPACT_BASE)/spares.txt --expect $(COMPACT_ECO1)/pnr/rerouted_nets.txt > $(COMPACT_ECO1)/pnr/changes.tmp \
	  || { cat $(COMPACT_ECO1)/pnr/changes.tmp; exit 1; }
	mv $(COMPACT_ECO1)/pnr/changes.tmp $(COMPACT_ECO1)/pnr/changes.txt
	cat $(COMPACT_ECO1)/pnr/changes.txt

# Extracted timing and parasitics from the router's own extraction, for the checks below.
compact-eco1-reports:
	test -f $(COMPACT_ECO1)/pnr/final.odb
	$(FLOW_ENV) $(CORNER_ENV) GRADE_SETTINGS=$(FLOW_DIR)/grade_compact.tcl RESULTS=$(COMPACT_ECO1)/pnr \
	  DB=$(COMPACT_ECO1)/pnr/final.odb $(PNR_RUN) -log $(COMPACT_ECO1)/pnr/final-reports.log $(FLOW_DIR)/final_reports.tcl

# EQUIVALENCE, SCAN AND CHECKS
COMPACT_CHECK_VARIABLES = BUILD=$(COMPACT_ECO1) PNR_DIR=$(COMPACT_ECO1)/unused-flow

compact-eco1-equiv:
	test -f $(COMPACT_ECO1)/pnr/final.v
	$(MAKE) equiv $(COMPACT_CHECK_VARIABLES) RTL_DIR=$(COMPACT_ECO1)/src/rtl EQUIV_NETLIST=$(COMPACT_ECO1)/pnr/final.v

compact-eco1-scan:
	test -f $(COMPACT_ECO1)/pnr/final.v
	$(MAKE) scan-check $(COMPACT_CHECK_VARIABLES) SCAN_NETLIST=$(COMPACT_ECO1)/pnr/final.v \
	  SCAN_CHAINS=$(COMPACT_ECO1)/pnr/scan_chains.txt

compact-eco1-xcheck:
	test -f $(COMPACT_ECO1)/pnr/final.v
	$(MAKE) xcheck $(COMPACT_CHECK_VARIABLES) RTL_DIR=$(COMPACT_ECO1)/src/rtl XCHECK_NETLIST=$(COMPACT_ECO1)/pnr/final.v \
	  SCAN_NETLIST=$(COMPACT_ECO1)/pnr/final.v SCAN_CHAINS=$(COMPACT_ECO1)/pnr/scan_chains.txt

compact-eco1-floorplan:
	$(PYTHON) checks/floorplan.py --routed --def $(COMPACT_ECO1)/pnr/final.def --settings $(COMPACT_SETTINGS) --lef $(LEF_FILES)

compact-eco1-spares:
	$(PYTHON) checks/spares.py --def $(COMPACT_ECO1)/pnr/final.def --spares $(COMPACT_ECO1)/pnr/spares.txt \
	  --settings $(COMPACT_SETTINGS) --taken $(COMPACT_ECO1)/pnr/spares_taken.txt

compact-eco1-clock-tree: $(CLOCK_TREE_SCRIPTS)
	test -f $(COMPACT_ECO1)/pnr/final_typical.spef
	$(MAKE) compact-eco1-clock-tree-grade GRADE=compact

.PHONY: compact-eco1-clock-tree-grade
compact-eco1-clock-tree-grade:
	$(call clock_tree_check,$(COMPACT_ECO1)/pnr,$(COMPACT_ECO1)/clock-skew-and-leaves.rst,compact-eco1-clock-tree)

# Root and running-maximum slack of the derivative and the revision, extracted, at ss.
compact-eco1-root:
	for db in $(COMPACT_BASE)/final.odb $(COMPACT_ECO1)/pnr/final.odb; do \
	  DB=$$db SPEF=$$(dirname $$db)/final_slow.spef TOP=$(TOP) SDC=$(SDC) LIBS="$(SC_LIB_SLOW) $(SRAM_LIB)" \
	    $(PNR_RUN) -log $(COMPACT_ECO1)/root.log eco/root_slack.tcl > /dev/null 2>&1 || { tail -5 $(COMPACT_ECO1)/root.log; exit 1; }; \
	  test $$(grep -c "endpoints, worst slack" $(COMPACT_ECO1)/root.log) -eq 2 || { tail -5 $(COMPACT_ECO1)/root.log; exit 1; }; \
	  echo "$$db"; \
	  grep "endpoints, worst slack" $(COMPACT_ECO1)/root.log; \
	done

# SIGN-OFF
# The design description is the copy's, with the derivative's period and settings.
compact-eco1-design:
	test -f $(COMPACT_ECO1)/src/design.json
	mkdir -p $(dir $(COMPACT_DESIGN))
	$(PYTHON) scripts/grade_design.py --design $(COMPACT_ECO1)/src/design.json --period $(GRADE_PERIOD_compact) \
	  --sdc constraints/$(TOP).sdc --settings flow/grade_compact.tcl --out $(COMPACT_DESIGN)

compact-eco1-signoff: compact-eco1-design
	cd $(COMPACT_ECO1)/src && signoff run signoff/$(TOP)_compact-eco1.toml -j $(THREADS) $(ECO_SIGNOFF_FLAGS) \
	  --out $(CURDIR)/$(BUILD)/signoff/compact-eco1

# The round's timing: sign-off extracts the whole patched layout and times every corner
# and mode.
compact-eco1-round: compact-eco1-design
	cd $(COMPACT_ECO1)/src && signoff run signoff/$(TOP)_compact-eco1.toml --only parasitics,slack -j $(THREADS) \
	  --out $(CURDIR)/$(BUILD)/signoff/compact-eco1-round

# Whether eco2's cells and flag flop would still map onto the spares that eco1 leaves:
# a count from the netlists, with no layout.
compact-eco2-count:
	test -f $(COMPACT_ECO1)/pnr/spares_taken.txt
	$(PYTHON) eco/spare_map.py --count --def $(COMPACT_ECO1)/pnr/final.def --spares $(COMPACT_BASE)/spares.txt \
	  --map eco/compact_eco2.map --used $(COMPACT_ECO1)/pnr/spares_taken.txt
