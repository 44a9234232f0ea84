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

# METAL-ONLY CHANGES ON THE COMPACT DERIVATIVE
# make compact-base copies the derivative's routed layout, with its scan chain and spare
# listings. Each late change is mapped by hand onto that layout's spare cells and routed in
# metal only: the rounding change (compact-eco1, COMPACT_ECO1_MAP, one of
# eco/compact_eco1/*.map) on the derivative, and the edge-peak flag (compact-eco2,
# COMPACT_ECO2_MAP) on compact-eco1's routed layout, with the spares that eco1 leaves.
# Each revision has its own copy of the sources with its patches, and its own synthesis,
# and its sign-off run starts in that copy.
COMPACT_BASE := $(BUILD)/compact-base
COMPACT_BASE_FILES := final.odb final.def final.v final.gds final_slow.spef final_typical.spef final_fast.spef \
  scan_chains.txt spares.txt
COMPACT_ECO1 := $(BUILD)/compact-eco1
COMPACT_ECO2 := $(BUILD)/compact-eco2
COMPACT_ECO1_MAP ?= eco/compact_eco1/or2.map
COMPACT_ECO2_MAP ?= eco/compact_eco2.map
COMPACT_SETTINGS := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/grade_compact.tcl
# What each revision starts from, the patches of its copy, the spares already taken and
# the nets that earlier revisions routed again.
COMPACT_START_1 := $(COMPACT_BASE)
COMPACT_START_2 := $(COMPACT_ECO1)/pnr
COMPACT_PATCHES_1 = $(ECO1_PATCHES)
COMPACT_PATCHES_2 = $(ECO2_PATCHES)
COMPACT_USED_2 := $(COMPACT_ECO1)/pnr/spares_taken.txt
COMPACT_EARLIER_NETS_2 := $(COMPACT_ECO1)/pnr/rerouted_all.txt
# eco2 touches nets that reach met4, so their wiring is kept and only their changed pins are
# routed (doc/plan.rst, The edge-peak flag in metal only).
COMPACT_KEEP_WIRING_2 := 1
COMPACT_REVISIONS := compact-eco1 compact-eco2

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
	@echo "compact-eco: no snapshot in $(COMPACT_BASE), run make compact-base after the derivative is routed"; exit 1

.PHONY: compact-base $(foreach step,src synth layout changes reports equiv scan xcheck floorplan spares clock-tree \
  clock-tree-grade root design signoff round,$(addsuffix -$(step),$(COMPACT_REVISIONS)))

$(addsuffix -src,$(COMPACT_REVISIONS)): compact-eco%-src:
	$(call eco_source,compact-eco$*,$(COMPACT_PATCHES_$*))

$(addsuffix -synth,$(COMPACT_REVISIONS)): compact-eco%-synth: compact-eco%-src
	$(MAKE) synth RTL_DIR=$(COMPACT_ECO$*)/src/rtl BUILD=$(COMPACT_ECO$*)

# LAYOUT CHANGE
$(addsuffix -layout,$(COMPACT_REVISIONS)): compact-eco%-layout: compact-eco%-synth $(COMPACT_BASE)/final.odb
	test -s $(COMPACT_START_$*)/final.odb || { echo "compact-eco$*: no start layout in $(COMPACT_START_$*)"; exit 1; }
	rm -rf $(COMPACT_ECO$*)/pnr
	mkdir -p $(COMPACT_ECO$*)/pnr
	@echo "compact-eco$*: snapshot final.def $$(sed -n 2p $(COMPACT_BASE)/base.sha256 | cut -c1-12), \
	  start $(COMPACT_START_$*)/final.def $$(sha256sum < $(COMPACT_START_$*)/final.def | cut -c1-12), map $(COMPACT_ECO$*_MAP)"
	$(PYTHON) eco/spare_map.py --def $(COMPACT_START_$*)/final.def --spares $(COMPACT_BASE)/spares.txt --map $(COMPACT_ECO$*_MAP) \
	  $(addprefix --used ,$(COMPACT_USED_$*)) -o $(COMPACT_ECO$*)/pnr/patch.tcl --taken $(COMPACT_ECO$*)/pnr/spares_taken.txt \
	  | tee $(COMPACT_ECO$*)/pnr/map.log
	$(FLOW_ENV) $(CORNER_ENV) GRADE_SETTINGS=$(FLOW_DIR)/grade_compact.tcl RESULTS=$(COMPACT_ECO$*)/pnr \
	  DB=$(COMPACT_START_$*)/final.odb ECO_PATCH=$(COMPACT_ECO$*)/pnr/patch.tcl $(if $(COMPACT_KEEP_WIRING_$*),ECO_KEEP_WIRING=1) \
	  $(PNR_RUN) -log $(COMPACT_ECO$*)/pnr/eco.log $(FLOW_DIR)/eco_metal.tcl
	$(if $(COMPACT_KEEP_WIRING_$*),$(PYTHON) eco/prune_def.py $(COMPACT_ECO$*)/pnr/patched_raw.def \
	  --edits $(COMPACT_ECO$*)/pnr/net_edits.txt --lef $(LEF_FILES) -o $(COMPACT_ECO$*)/pnr/patched.def \
	  | tee $(COMPACT_ECO$*)/pnr/prune.log)
	$(if $(COMPACT_KEEP_WIRING_$*),$(FLOW_ENV) GRADE_SETTINGS=$(FLOW_DIR)/grade_compact.tcl RESULTS=$(COMPACT_ECO$*)/pnr \
	  $(PNR_RUN) -log $(COMPACT_ECO$*)/pnr/route.log $(FLOW_DIR)/eco_metal_route.tcl)
	$(PYTHON) eco/splice_def.py $(COMPACT_ECO$*)/pnr/patched.def $(COMPACT_ECO$*)/pnr/scratch.def \
	  --nets $(COMPACT_ECO$*)/pnr/rerouted_nets.txt $(if $(COMPACT_KEEP_WIRING_$*),--taps $(COMPACT_ECO$*)/pnr/taps.txt) \
	  -o $(COMPACT_ECO$*)/pnr/final.def
	$(FLOW_ENV) GRADE_SETTINGS=$(FLOW_DIR)/grade_compact.tcl RESULTS=$(COMPACT_ECO$*)/pnr \
	  $(PNR_RUN) -log $(COMPACT_ECO$*)/pnr/final.log $(FLOW_DIR)/eco_metal_final.tcl
	cp $(COMPACT_BASE)/scan_chains.txt $(COMPACT_BASE)/spares.txt $(COMPACT_ECO$*)/pnr/
	sort -u $(COMPACT_EARLIER_NETS_$*) $(COMPACT_ECO$*)/pnr/rerouted_nets.txt > $(COMPACT_ECO$*)/pnr/rerouted_all.txt
	$(PYTHON) $(FLOW_DIR)/gds.py --def $(COMPACT_ECO$*)/pnr/final.def --tech $(KLAYOUT_TECH) --lef $(LEF_FILES) \
	  --gds $(GDS_FILES) --top $(TOP) --out $(COMPACT_ECO$*)/pnr/final.tmp.gds
	mv $(COMPACT_ECO$*)/pnr/final.tmp.gds $(COMPACT_ECO$*)/pnr/final.gds
	$(MAKE) compact-eco$*-changes

# What changed against the derivative's DEF, layer by layer, and for a revision on top of
# another, against that revision's DEF too (changes-start.txt). A changed cell, or any net
# rerouted beyond those that the edits touched, fails the layout.
$(addsuffix -changes,$(COMPACT_REVISIONS)): compact-eco%-changes:
	$(PYTHON) eco/def_diff.py $(COMPACT_BASE)/final.def $(COMPACT_ECO$*)/pnr/final.def --lef $(LEF_FILES) \
	  --spares $(COMPACT_BASE)/spares.txt --expect $(COMPACT_ECO$*)/pnr/rerouted_all.txt > $(COMPACT_ECO$*)/pnr/changes.tmp \
	  || { cat $(COMPACT_ECO$*)/pnr/changes.tmp; exit 1; }
	mv $(COMPACT_ECO$*)/pnr/changes.tmp $(COMPACT_ECO$*)/pnr/changes.txt
	cat $(COMPACT_ECO$*)/pnr/changes.txt
	$(if $(COMPACT_USED_$*),$(PYTHON) eco/def_diff.py $(COMPACT_START_$*)/final.def $(COMPACT_ECO$*)/pnr/final.def --lef $(LEF_FILES) \
	  --spares $(COMPACT_BASE)/spares.txt --expect $(COMPACT_ECO$*)/pnr/rerouted_nets.txt > $(COMPACT_ECO$*)/pnr/changes-start.tmp \
	  || { cat $(COMPACT_ECO$*)/pnr/changes-start.tmp; exit 1; })
	$(if $(COMPACT_USED_$*),mv $(COMPACT_ECO$*)/pnr/changes-start.tmp $(COMPACT_ECO$*)/pnr/changes-start.txt)
	$(if $(COMPACT_USED_$*),cat $(COMPACT_ECO$*)/pnr/changes-start.txt)

# Extracted timing and parasitics from the router's own extraction, for the checks below.
$(addsuffix -reports,$(COMPACT_REVISIONS)): compact-eco%-reports:
	test -f $(COMPACT_ECO$*)/pnr/final.odb
	$(FLOW_ENV) $(CORNER_ENV) GRADE_SETTINGS=$(FLOW_DIR)/grade_compact.tcl RESULTS=$(COMPACT_ECO$*)/pnr \
	  DB=$(COMPACT_ECO$*)/pnr/final.odb $(PNR_RUN) -log $(COMPACT_ECO$*)/pnr/final-reports.log $(FLOW_DIR)/final_reports.tcl

# EQUIVALENCE, SCAN AND CHECKS
COMPACT_CHECK_VARIABLES = BUILD=$(COMPACT_ECO$*) PNR_DIR=$(COMPACT_ECO$*)/unused-flow

# A spare flop taken for a register is paired with it by the name that the map gives.
compact_registers = $$(sed -n 's/^register \(\S*\) \(\S*\)$$/\1=\2/p' $(1)/pnr/map.log)

$(addsuffix -equiv,$(COMPACT_REVISIONS)): compact-eco%-equiv:
	test -f $(COMPACT_ECO$*)/pnr/final.v
	$(MAKE) equiv $(COMPACT_CHECK_VARIABLES) RTL_DIR=$(COMPACT_ECO$*)/src/rtl EQUIV_NETLIST=$(COMPACT_ECO$*)/pnr/final.v \
	  EQUIV_RENAME="$(call compact_registers,$(COMPACT_ECO$*))"

$(addsuffix -scan,$(COMPACT_REVISIONS)): compact-eco%-scan:
	test -f $(COMPACT_ECO$*)/pnr/final.v
	$(MAKE) scan-check $(COMPACT_CHECK_VARIABLES) SCAN_NETLIST=$(COMPACT_ECO$*)/pnr/final.v \
	  SCAN_CHAINS=$(COMPACT_ECO$*)/pnr/scan_chains.txt

# A spare flop taken for a register is probed from reset on, in the RTL by the register's
# name and in the netlist by the flop's output net.
compact_probe = $$(sed -n 's/^register \(\S*\) \(\S*\)$$/$(2)/p' $(1)/pnr/map.log | head -1)

$(addsuffix -xcheck,$(COMPACT_REVISIONS)): compact-eco%-xcheck:
	test -f $(COMPACT_ECO$*)/pnr/final.v
	$(MAKE) xcheck $(COMPACT_CHECK_VARIABLES) RTL_DIR=$(COMPACT_ECO$*)/src/rtl XCHECK_NETLIST=$(COMPACT_ECO$*)/pnr/final.v \
	  SCAN_NETLIST=$(COMPACT_ECO$*)/pnr/final.v SCAN_CHAINS=$(COMPACT_ECO$*)/pnr/scan_chains.txt \
	  XCHECK_PROBE_RTL=$(call compact_probe,$(COMPACT_ECO$*),dut.\2) XCHECK_PROBE_NETLIST=$(call compact_probe,$(COMPACT_ECO$*),dut.\1_Q)

$(addsuffix -floorplan,$(COMPACT_REVISIONS)): compact-eco%-floorplan:
	$(PYTHON) checks/floorplan.py --routed --def $(COMPACT_ECO$*)/pnr/final.def --settings $(COMPACT_SETTINGS) --lef $(LEF_FILES)

$(addsuffix -spares,$(COMPACT_REVISIONS)): compact-eco%-spares:
	$(PYTHON) checks/spares.py --def $(COMPACT_ECO$*)/pnr/final.def --spares $(COMPACT_ECO$*)/pnr/spares.txt \
	  --settings $(COMPACT_SETTINGS) --taken $(COMPACT_ECO$*)/pnr/spares_taken.txt

$(addsuffix -clock-tree,$(COMPACT_REVISIONS)): compact-eco%-clock-tree: $(CLOCK_TREE_SCRIPTS)
	test -f $(COMPACT_ECO$*)/pnr/final_typical.spef
	$(MAKE) compact-eco$*-clock-tree-grade GRADE=compact

$(addsuffix -clock-tree-grade,$(COMPACT_REVISIONS)): compact-eco%-clock-tree-grade:
	$(call clock_tree_check,$(COMPACT_ECO$*)/pnr,$(COMPACT_ECO$*)/clock-skew-and-leaves.rst,compact-eco$*-clock-tree)

# Root and running-maximum slack of the derivative and the revision, extracted, at ss.
$(addsuffix -root,$(COMPACT_REVISIONS)): compact-eco%-root:
	for db in $(COMPACT_BASE)/final.odb $(COMPACT_ECO$*)/pnr/final.odb; do \
	  DB=$$db SPEF=$$(dirname $$db)/final_slow.spef TOP=$(TOP) SDC=$(SDC) LIBS="$(SC_LIB_SLOW) $(SRAM_LIB)" \
	    $(PNR_RUN) -log $(COMPACT_ECO$*)/root.log eco/root_slack.tcl > /dev/null 2>&1 || { tail -5 $(COMPACT_ECO$*)/root.log; exit 1; }; \
	  test $$(grep -c "endpoints, worst slack" $(COMPACT_ECO$*)/root.log) -eq 2 || { tail -5 $(COMPACT_ECO$*)/root.log; exit 1; }; \
	  echo "$$db"; \
	  grep "endpoints, worst slack" $(COMPACT_ECO$*)/root.log; \
	done

# SIGN-OFF
# The design description is the copy's, with the derivative's period and settings.
$(addsuffix -design,$(COMPACT_REVISIONS)): compact-eco%-design:
	test -f $(COMPACT_ECO$*)/src/design.json
	mkdir -p $(COMPACT_ECO$*)/src/build/grade_compact
	$(PYTHON) scripts/grade_design.py --design $(COMPACT_ECO$*)/src/design.json --period $(GRADE_PERIOD_compact) \
	  --sdc constraints/$(TOP).sdc --settings flow/grade_compact.tcl --out $(COMPACT_ECO$*)/src/build/grade_compact/design.json

$(addsuffix -signoff,$(COMPACT_REVISIONS)): compact-eco%-signoff: compact-eco%-design
	cd $(COMPACT_ECO$*)/src && signoff run signoff/$(TOP)_compact-eco$*.toml -j $(THREADS) $(ECO_SIGNOFF_FLAGS) \
	  --out $(CURDIR)/$(BUILD)/signoff/compact-eco$*

# The round's timing: sign-off extracts the whole patched layout and times every corner
# and mode.
$(addsuffix -round,$(COMPACT_REVISIONS)): compact-eco%-round: compact-eco%-design
	cd $(COMPACT_ECO$*)/src && signoff run signoff/$(TOP)_compact-eco$*.toml --only parasitics,slack -j $(THREADS) \
	  --out $(CURDIR)/$(BUILD)/signoff/compact-eco$*-round

# The worst setup at ss and hold at ff through every pin that eco2 connects, and through
# the driver of every net that gains a load, on compact-eco1's layout and on eco2's, with
# the router's extraction and the flow constraints.
.PHONY: compact-eco2-paths
compact-eco2-paths:
	test -s $(COMPACT_ECO2)/pnr/net_edits.txt
	for layout in $(COMPACT_ECO1)/pnr $(COMPACT_ECO2)/pnr; do \
	  for corner in slow fast; do \
	    check=$$(test $$corner = slow && echo max || echo min); \
	    libs="$$(test $$corner = slow && echo $(SC_LIB_SLOW) $(SRAM_LIB) || echo $(FAST_LIB_FILES))"; \
	    log=$(COMPACT_ECO2)/paths-$$(basename $$(dirname $$layout))-$$corner.log; \
	    DB=$$layout/final.odb SPEF=$$layout/final_$$corner.spef SDC=$(SDC) LIBS="$$libs" CHECK=$$check \
	      EDITS=$(COMPACT_ECO2)/pnr/net_edits.txt $(PNR_RUN) -log $$log eco/change_paths.tcl > /dev/null 2>&1 \
	      || { tail -5 $$log; exit 1; }; \
	    grep -c "^pin \|^net " $$log > /dev/null || { tail -5 $$log; exit 1; }; \
	    echo "== $$layout $$corner"; grep "^pin \|^net " $$log; \
	  done; \
	done

# The same proof of compact-eco2's layout netlist against the eco1 RTL has to fail and
# name a cell of the flag (a spare that eco2 takes), which shows that the proof sees the
# change. Only a failing proof with such a cell in its diagnosis passes this check.
.PHONY: compact-eco2-equiv-eco1
compact-eco2-equiv-eco1:
	test -f $(COMPACT_ECO2)/pnr/final.v -a -f $(COMPACT_ECO1)/synth/$(TOP).v
	! $(MAKE) equiv BUILD=$(COMPACT_ECO1) PNR_DIR=$(COMPACT_ECO1)/unused-flow RTL_DIR=$(COMPACT_ECO1)/src/rtl \
	  EQUIV_DIR=$(abspath $(COMPACT_ECO2))/equiv-eco1 EQUIV_NETLIST=$(COMPACT_ECO2)/pnr/final.v \
	  EQUIV_RENAME="$(call compact_registers,$(COMPACT_ECO2))" > $(COMPACT_ECO2)/equiv-eco1.log 2>&1
	cat $(COMPACT_ECO2)/equiv-eco1.log | grep -E "Verdict|Found difference|diagnosis|equiv:"
	{ sed -n 's/^spare \(spare_[0-9]*_[a-z0-9_]*\) .*/\1/p' $(COMPACT_ECO2)/pnr/map.log; \
	  sed -n 's/^register \S* \(\S*\)$$/\1/p' $(COMPACT_ECO2)/pnr/map.log; } > $(COMPACT_ECO2)/flag_cells.txt
	grep -E "diagnosis" $(COMPACT_ECO2)/equiv-eco1.log | grep -qwFf $(COMPACT_ECO2)/flag_cells.txt \
	  || { echo "compact-eco2-equiv-eco1: the diagnosis names no cell of the flag"; exit 1; }
	@echo "compact-eco2-equiv-eco1: the proof against the eco1 RTL fails and names a cell of the flag"

# The proof against the eco1 RTL above ends with no answer, on a flag register without a
# partner, so it does not show that the proof reads the flag's logic. This one proves
# compact-eco2's layout netlist against the eco2 RTL with the flag's set condition changed
# (COMPACT_ECO2_MUTANT) and passes only on a decided difference at the flag register or
# at out_data[31]. Its reference is the synthesis of that RTL at word level, whose
# registers carry names. Against the plain RTL reference the registers pair by behaviour,
# and a difference is decided only by a run from reset that shows it at a port, which the
# flag reaches after a whole region, so no such run is found.
COMPACT_ECO2_MUTANT ?= eco/compact_eco2/flag_mutant.patch
COMPACT_MUTANT := $(COMPACT_ECO2)/mutant
COMPACT_FLAG_POINTS := u_peak.edge_peak u_egress.out_data[31] out_data[31]

.PHONY: compact-eco2-equiv-mutant
compact-eco2-equiv-mutant:
	test -f $(COMPACT_ECO2)/pnr/final.v -a -f $(COMPACT_ECO2)/src/rtl/swe_peak.sv
	rm -rf $(COMPACT_MUTANT)/src
	mkdir -p $(COMPACT_MUTANT)/src
	cp -r $(COMPACT_ECO2)/src/rtl $(COMPACT_MUTANT)/src/
	patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -d $(COMPACT_MUTANT)/src -i $(CURDIR)/$(COMPACT_ECO2_MUTANT)
	$(MAKE) equiv-differs BUILD=$(COMPACT_MUTANT) PNR_DIR=$(COMPACT_MUTANT)/unused-flow RTL_DIR=$(COMPACT_MUTANT)/src/rtl \
	  EQUIV_REFERENCE=words EQUIV_DIR=$(abspath $(COMPACT_MUTANT))/equiv EQUIV_NETLIST=$(COMPACT_ECO2)/pnr/final.v \
	  EQUIV_RENAME="$(call compact_registers,$(COMPACT_ECO2))" EQUIV_DIFFERENCE_AT="$(COMPACT_FLAG_POINTS)"
	@echo "compact-eco2-equiv-mutant: the proof against the flag mutant ends with a decided difference at the flag"

# Whether eco2's cells and flag flop would still map onto the spares that eco1 leaves:
# a count from the netlists, with no layout.
compact-eco2-count:
	test -f $(COMPACT_ECO1)/pnr/spares_taken.txt
	$(PYTHON) eco/spare_map.py --count --def $(COMPACT_ECO1)/pnr/final.def --spares $(COMPACT_BASE)/spares.txt \
	  --map $(COMPACT_ECO2_MAP) --used $(COMPACT_ECO1)/pnr/spares_taken.txt
