# INPUTS
# The top Makefile and tools/tools.mk set most of these. The flow reads the platform's
# LEF views, which sign-off reads too.
PNR ?= $(error PNR is not set, tools/tools.mk names the place-and-route tool)
THREADS ?= 4
GRADE ?= 83
OPENROAD ?= openroad
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
BUILD ?= build
FLOW_DIR ?= flow
PNR_DIR ?= $(BUILD)/pnr
SYNTH_NETLIST ?= $(BUILD)/synth/swe_radon.v
NETLIST ?= $(SYNTH_NETLIST)
SDC ?= constraints/swe_radon.sdc
SDC_FILES ?= $(SDC)
SC_LIB_SLOW ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SC_LIB_FAST ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SC_LIB_TYPICAL ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEWS_DIR ?= $(BUILD)/views
SRAM ?= sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF ?= $(VIEWS_DIR)/$(SRAM).lef
SRAM_LIB ?= $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
LEF_FILES ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)
LIB_FILES ?= $(SC_LIB_SLOW) $(SRAM_LIB)
FAST_LIB_FILES ?= $(SC_LIB_FAST) $(SRAM_LIB)
TYPICAL_LIB_FILES ?= $(SC_LIB_TYPICAL) $(SRAM_LIB)

# The placed netlist, with its scan chains, is the one that equivalence proves.
EQUIV_NETLIST := $(PNR_DIR)/place.v

GRADE_SETTINGS ?= $(FLOW_DIR)/grade_83.tcl
PNR_HOOKS ?= $(error PNR_HOOKS is not set, tools/tools.mk names the router's hooks)
FLOW_ENV = GRADE_SETTINGS="$(GRADE_SETTINGS)" PNR_HOOKS=$(PNR_HOOKS) LEF_FILES="$(LEF_FILES)" LIB_FILES="$(LIB_FILES)" NETLIST="$(NETLIST)" \
  SDC_FILES="$(SDC_FILES)" PLATFORM_DIR="$(PLATFORM_DIR)" RESULTS="$(PNR_DIR)"
PNR_RUN = $(PNR) -no_init

# A grade that drops into an earlier release's floorplan names that release's pin shapes
# in its settings (pin_positions); the others leave it empty.
PIN_POSITIONS := $(addprefix $(FLOW_DIR)/,$(shell sed -n 's/^set pin_positions  *\([^ ";]\{1,\}\).*/\1/p' $(GRADE_SETTINGS)))
FLOORPLAN_INPUTS = $(GRADE_SETTINGS) $(PNR_HOOKS) $(addprefix $(FLOW_DIR)/,settings.tcl setup.tcl checks.tcl floorplan.tcl power.tcl pins.tcl scan_replace.tcl) \
  $(NETLIST) $(SDC_FILES) $(LEF_FILES) $(LIB_FILES) $(PIN_POSITIONS)
PLACE_INPUTS = $(PNR_DIR)/floorplan.sum $(addprefix $(FLOW_DIR)/,place.tcl spares.tcl scan_stitch.tcl reports.tcl)
PICTURE_INPUTS = $(PNR_DIR)/place.sum $(FLOW_DIR)/picture.tcl

.PHONY: floorplan place picture check-floorplan FORCE

floorplan: $(PNR_DIR)/floorplan.odb
place: $(PNR_DIR)/place.odb
picture: $(PNR_DIR)/place.png

check-floorplan: $(PNR_DIR)/place.odb
	$(PYTHON) checks/floorplan.py --def $(PNR_DIR)/place.def --settings $(FLOW_DIR)/settings.tcl $(GRADE_SETTINGS) \
	  --lef $(LEF_FILES)

# PIN POSITIONS OF RELEASE 1.0
# make pin-positions writes flow/pins_release_1.0.tsv from the routed base revision, and
# refuses any layout but release 1.0's, whose final.def has the sum below.
RELEASE_1_0_DEF := f09e0a2599e329f1b0a01f19cf668b8caa207799bea2a3a21e6baa615ce76c17
.PHONY: pin-positions
pin-positions:
	test "$$(sha256sum < $(BUILD)/pnr/final.def | cut -d' ' -f1)" = $(RELEASE_1_0_DEF) || \
	  { echo "pin-positions: $(BUILD)/pnr/final.def is not the layout of release 1.0"; exit 1; }
	DB=$(BUILD)/pnr/final.odb OUT=$(FLOW_DIR)/pins_release_1.0.tsv TARGET=pin-positions \
	  SOURCE="the routed base revision of release 1.0 (final.def sha256 $(RELEASE_1_0_DEF))" \
	  $(PNR_RUN) -log $(BUILD)/pin-positions.log $(FLOW_DIR)/pin_positions.tcl > /dev/null || { tail -5 $(BUILD)/pin-positions.log; exit 1; }
	grep "signal pins written" $(BUILD)/pin-positions.log

# PIN POSITIONS OF THE DERIVATIVE IN RELEASE 1.2
# Release 1.3 keeps the derivative's pins of release 1.2, whose routed layout make builds
# in a checkout of that release (commit e136c3d). PIN_SOURCE names its folder.
RELEASE_1_2_COMPACT_DEF := 7b887ebcf2f89c5d8c4ced19b5cfa704aadc326e04879f078fc0e184800c2eb2
PIN_SOURCE ?= $(BUILD)/pnr_compact
.PHONY: pin-positions-compact
pin-positions-compact:
	test "$$(sha256sum < $(PIN_SOURCE)/final.def | cut -d' ' -f1)" = $(RELEASE_1_2_COMPACT_DEF) || \
	  { echo "pin-positions-compact: $(PIN_SOURCE)/final.def is not the derivative of release 1.2"; exit 1; }
	DB=$(PIN_SOURCE)/final.odb OUT=$(FLOW_DIR)/pins_release_1.2_compact.tsv TARGET=pin-positions-compact \
	  SOURCE="the routed compact derivative of release 1.2 (final.def sha256 $(RELEASE_1_2_COMPACT_DEF))" \
	  $(PNR_RUN) -log $(BUILD)/pin-positions-compact.log $(FLOW_DIR)/pin_positions.tcl > /dev/null || { tail -5 $(BUILD)/pin-positions-compact.log; exit 1; }
	grep "signal pins written" $(BUILD)/pin-positions-compact.log

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, whatever their dates. Each
# stamp holds the sums of its inputs and is rewritten only when they differ.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo "tool $(PNR)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(PNR_DIR)/floorplan.sum: $(NETLIST) $(SRAM_LEF) $(SRAM_LIB) FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS))

$(PNR_DIR)/place.sum: $(PNR_DIR)/floorplan.sum FORCE
	$(call write_stamp,$(PLACE_INPUTS))

$(PNR_DIR)/picture.sum: $(PNR_DIR)/place.sum FORCE
	$(call write_stamp,$(PICTURE_INPUTS))

# STAGES
$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.sum
	rm -f $@ $(PNR_DIR)/floorplan.def
	$(FLOW_ENV) $(PNR_RUN) -log $(PNR_DIR)/floorplan.log $(FLOW_DIR)/floorplan.tcl

$(PNR_DIR)/place.odb: $(PNR_DIR)/place.sum | $(PNR_DIR)/floorplan.odb
	rm -f $@ $(PNR_DIR)/place.def $(PNR_DIR)/place.v
	$(FLOW_ENV) DB=$(PNR_DIR)/floorplan.odb $(PNR_RUN) -log $(PNR_DIR)/place.log $(FLOW_DIR)/place.tcl

$(PNR_DIR)/place.v: $(PNR_DIR)/place.odb

$(PNR_DIR)/place.png: $(PNR_DIR)/picture.sum | $(PNR_DIR)/place.odb
	LEF_FILES="$(LEF_FILES)" DEF=$(PNR_DIR)/place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -log $(PNR_DIR)/picture.log $(FLOW_DIR)/picture.tcl

# CLOCK TREE AND REPAIR
# Stages from the clock tree on repair and report the slow and fast corners.
CORNER_ENV = FAST_LIB_FILES="$(FAST_LIB_FILES)" PDK_ROOT=$(PDK_ROOT)
CTS_INPUTS = $(PNR_DIR)/place.sum $(FLOW_DIR)/settings_post_place.tcl $(FLOW_DIR)/cts.tcl
REPAIR_INPUTS = $(PNR_DIR)/cts.sum $(FLOW_DIR)/repair.tcl

.PHONY: cts repair
cts: $(PNR_DIR)/repair.odb

$(PNR_DIR)/cts.sum: $(PNR_DIR)/place.sum FORCE
	$(call write_stamp,$(CTS_INPUTS))

$(PNR_DIR)/repair.sum: $(PNR_DIR)/cts.sum FORCE
	$(call write_stamp,$(REPAIR_INPUTS))

$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.sum | $(PNR_DIR)/place.odb
	rm -f $@ $(PNR_DIR)/cts.def
	$(FLOW_ENV) $(CORNER_ENV) DB=$(PNR_DIR)/place.odb $(PNR_RUN) -log $(PNR_DIR)/cts.log $(FLOW_DIR)/cts.tcl

$(PNR_DIR)/repair.odb: $(PNR_DIR)/repair.sum | $(PNR_DIR)/cts.odb
	rm -f $@ $(PNR_DIR)/repair.def
	$(FLOW_ENV) $(CORNER_ENV) DB=$(PNR_DIR)/cts.odb $(PNR_RUN) -log $(PNR_DIR)/repair.log $(FLOW_DIR)/repair.tcl

# ROUTING
GROUTE_INPUTS = $(PNR_DIR)/repair.sum $(FLOW_DIR)/groute.tcl
DROUTE_INPUTS = $(PNR_DIR)/groute.sum $(FLOW_DIR)/droute.tcl

.PHONY: groute route
groute: $(PNR_DIR)/groute.odb
route: $(PNR_DIR)/route.odb

$(PNR_DIR)/groute.sum: $(PNR_DIR)/repair.sum FORCE
	$(call write_stamp,$(GROUTE_INPUTS))

$(PNR_DIR)/route.sum: $(PNR_DIR)/groute.sum FORCE
	$(call write_stamp,$(DROUTE_INPUTS))

$(PNR_DIR)/groute.odb: $(PNR_DIR)/groute.sum | $(PNR_DIR)/repair.odb
	rm -f $@ $(PNR_DIR)/groute.def
	$(FLOW_ENV) $(CORNER_ENV) DB=$(PNR_DIR)/repair.odb $(PNR_RUN) -log $(PNR_DIR)/groute.log $(FLOW_DIR)/groute.tcl

$(PNR_DIR)/route.odb: $(PNR_DIR)/route.sum | $(PNR_DIR)/groute.odb
	rm -f $@ $(PNR_DIR)/route.def
	$(FLOW_ENV) $(CORNER_ENV) DB=$(PNR_DIR)/groute.odb $(PNR_RUN) -log $(PNR_DIR)/route.log $(FLOW_DIR)/droute.tcl

# FILL, REPORTS AND LAYOUT
KLAYOUT_TECH ?= $(PLATFORM_DIR)/sky130hd.lyt
GDS_FILES ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
CLOCK_BALANCE_INPUTS = $(PNR_DIR)/route.sum $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/extract.tcl
FILL_INPUTS = $(PNR_DIR)/clock_balance.sum $(FLOW_DIR)/fill.tcl
REPORT_INPUTS = $(PNR_DIR)/final.sum $(FLOW_DIR)/final_reports.tcl $(FLOW_DIR)/extract.tcl
GDS_INPUTS = $(PNR_DIR)/final.sum $(FLOW_DIR)/gds.py $(KLAYOUT_TECH) $(GDS_FILES)
ROUTED_PICTURE_INPUTS = $(PNR_DIR)/final.sum $(FLOW_DIR)/routed_picture.tcl

.PHONY: finish gds final-reports routed-picture
finish: $(PNR_DIR)/final.odb $(PNR_DIR)/final-reports.log
final-reports: $(PNR_DIR)/final-reports.log
gds: $(PNR_DIR)/final.gds
routed-picture: $(PNR_DIR)/final.png

# The clock balance on the extracted, routed design is switched on per grade, and
# passes the routed database on unchanged where it is off.
$(PNR_DIR)/clock_balance.sum: $(PNR_DIR)/route.sum FORCE
	$(call write_stamp,$(CLOCK_BALANCE_INPUTS))

$(PNR_DIR)/final.sum: $(PNR_DIR)/clock_balance.sum FORCE
	$(call write_stamp,$(FILL_INPUTS))

$(PNR_DIR)/final-reports.sum: $(PNR_DIR)/final.sum FORCE
	$(call write_stamp,$(REPORT_INPUTS))

$(PNR_DIR)/gds.sum: $(PNR_DIR)/final.sum FORCE
	$(call write_stamp,$(GDS_INPUTS))

$(PNR_DIR)/final-picture.sum: $(PNR_DIR)/final.sum FORCE
	$(call write_stamp,$(ROUTED_PICTURE_INPUTS))

$(PNR_DIR)/clock_balance.odb: $(PNR_DIR)/clock_balance.sum | $(PNR_DIR)/route.odb
	rm -f $@ $(PNR_DIR)/clock_balance.def
	$(FLOW_ENV) $(CORNER_ENV) DB=$(PNR_DIR)/route.odb $(PNR_RUN) -log $(PNR_DIR)/clock_balance.log $(FLOW_DIR)/clock_balance.tcl

$(PNR_DIR)/final.odb: $(PNR_DIR)/final.sum | $(PNR_DIR)/clock_balance.odb
	rm -f $@ $(PNR_DIR)/final.def
	$(FLOW_ENV) $(CORNER_ENV) DB=$(PNR_DIR)/clock_balance.odb $(PNR_RUN) -log $(PNR_DIR)/fill.log $(FLOW_DIR)/fill.tcl

$(PNR_DIR)/final.def: $(PNR_DIR)/final.odb

$(PNR_DIR)/final-reports.log: $(PNR_DIR)/final-reports.sum | $(PNR_DIR)/final.odb
	$(FLOW_ENV) $(CORNER_ENV) PDK_ROOT=$(PDK_ROOT) DB=$(PNR_DIR)/final.odb $(PNR_RUN) -log $@.tmp $(FLOW_DIR)/final_reports.tcl
	mv $@.tmp $@

$(PNR_DIR)/final.gds: $(PNR_DIR)/gds.sum | $(PNR_DIR)/final.def
	$(PYTHON) $(FLOW_DIR)/gds.py --def $(PNR_DIR)/final.def --tech $(KLAYOUT_TECH) --lef $(LEF_FILES) \
	  --gds $(GDS_FILES) --top swe_radon --out $@.tmp.gds
	mv $@.tmp.gds $@

$(PNR_DIR)/final.png: $(PNR_DIR)/final-picture.sum | $(PNR_DIR)/final.def
	LEF_FILES="$(LEF_FILES)" DEF=$(PNR_DIR)/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -log $(PNR_DIR)/final-picture.log $(FLOW_DIR)/routed_picture.tcl

# CLOCK TREE FIGURES
# Skew and insertion delay of the routed tree at each corner, one session a corner. The
# skew between any two flops is held to 3% of the period, the window in which sign-off
# holds port registers to the mean arrival. The leaves are listed at tt, where the clock
# slew limit of 150 ps binds, with the count that lies within 10% of it.
CLOCK_TREE_TABLE ?= $(PNR_DIR)/clock-skew-and-leaves.rst
CLOCK_SKEW_LIMIT_83 := 0.36
CLOCK_SKEW_LIMIT_100 := 0.30
CLOCK_SKEW_LIMIT_compact := 0.36
CLOCK_SKEW_LIMIT_lp := 0.36
CLOCK_SKEW_LIMIT_x2 := 0.36
CLOCK_SKEW_LIMIT ?= $(CLOCK_SKEW_LIMIT_$(GRADE))
CLOCK_LEAF_LIMIT_PS := 150
CLOCK_TREE_SCRIPTS := checks/clock_tree.tcl checks/clock_leaves.tcl checks/clock_leaves.py

# clock_tree_check,PNR_DIR,TABLE,LABEL
define clock_tree_check
	rm -f $(1)/clock_tree_*.tsv $(1)/clock_leaves_tt.tsv
	DB=$(1)/final.odb LIB_FILES="$(LIB_FILES)" SPEF=$(1)/final_slow.spef SDC_FILES=$(SDC_FUNC) \
	  MAX_SKEW=$(CLOCK_SKEW_LIMIT) CORNER=ss_100C_1v60 OUT=$(1)/clock_tree_1.tsv $(PNR_RUN) -log $(1)/clock_tree_1.log checks/clock_tree.tcl
	DB=$(1)/final.odb LIB_FILES="$(TYPICAL_LIB_FILES)" SPEF=$(1)/final_typical.spef SDC_FILES=$(SDC_FUNC) \
	  MAX_SKEW=$(CLOCK_SKEW_LIMIT) CORNER=tt_025C_1v80 OUT=$(1)/clock_tree_2.tsv $(PNR_RUN) -log $(1)/clock_tree_2.log checks/clock_tree.tcl
	DB=$(1)/final.odb LIB_FILES="$(FAST_LIB_FILES)" SPEF=$(1)/final_fast.spef SDC_FILES=$(SDC_FUNC) \
	  MAX_SKEW=$(CLOCK_SKEW_LIMIT) CORNER=ff_n40C_1v95 OUT=$(1)/clock_tree_3.tsv $(PNR_RUN) -log $(1)/clock_tree_3.log checks/clock_tree.tcl
	DB=$(1)/final.odb LIB_FILES="$(TYPICAL_LIB_FILES)" SPEF=$(1)/final_typical.spef SDC_FILES=$(SDC_FUNC) \
	  CORNER=tt_025C_1v80 OUT=$(1)/clock_leaves_tt.tsv $(PNR_RUN) -log $(1)/clock_leaves.log checks/clock_leaves.tcl
	{ echo "Clock tree at each corner"; echo "========================="; echo; \
	  echo "Written by make $(3) (checks/clock_tree.tcl, checks/clock_leaves.tcl) from the routed design in $(1) at commit $$(git rev-parse --short HEAD)."; \
	  echo "Times are late rising arrivals at the clock pins in ns, with the parasitics of each corner's extraction."; \
	  echo "The check fails where the skew between flops exceeds $(CLOCK_SKEW_LIMIT) ns."; echo; \
	  echo "============= ===== ====== ====== ====== ====== ===== ====== ======"; \
	  echo "Corner        Flops Least  Mean   Most   Skew   SRAMs Least  Most"; \
	  echo "============= ===== ====== ====== ====== ====== ===== ====== ======"; \
	  cat $(1)/clock_tree_[123].tsv | awk -F'\t' '{printf "%-13s %5d %6.3f %6.3f %6.3f %6.3f %5d %6.3f %6.3f\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9}'; \
	  echo "============= ===== ====== ====== ====== ====== ===== ====== ======"; echo; \
	  cat $(1)/clock_tree_[123].tsv | awk -F'\t' '{printf "* %s: earliest flop %s, latest %s\n", $$1, $$10, $$11}'; echo; \
	  $(PYTHON) checks/clock_leaves.py --leaves $(1)/clock_leaves_tt.tsv --limit $(CLOCK_LEAF_LIMIT_PS); \
	} > $(2).tmp
	mv $(2).tmp $(2)
	cat $(2)
endef

.PHONY: check-clock-tree record-clock-tree
check-clock-tree: $(PNR_DIR)/final-reports.log $(CLOCK_TREE_SCRIPTS)
	$(call clock_tree_check,$(PNR_DIR),$(CLOCK_TREE_TABLE),check-clock-tree)

# The check writes its table under build/. Recording it in runs/ is a step of its own.
CLOCK_TREE_RECORD ?= runs/clock-skew-and-leaves$(GRADE_SUFFIX).rst
record-clock-tree: check-clock-tree
	cp $(CLOCK_TREE_TABLE) $(CLOCK_TREE_RECORD)

# ROUTED BASE
# Everything that sign-off and the own checks read from the base layout.
SIGNOFF_CONFIG ?= signoff/swe_radon.toml

.PHONY: base-layout check-power-sources
$(PNR_DIR)/final.v: $(PNR_DIR)/final.odb

base-layout:
	$(MAKE) gds final-reports routed-picture check-power-sources

check-power-sources: $(PNR_DIR)/floorplan.odb $(FLOW_DIR)/power_sources.py
	$(PYTHON) $(FLOW_DIR)/power_sources.py --written $(PNR_DIR)/power_sources.toml --config $(SIGNOFF_CONFIG)

# COMMITTED PICTURE
# The routed layout in 32 colours, small enough to keep in runs/.
runs/route.png: $(PNR_DIR)/final.png
	convert $< -strip -colors 32 PNG8:$@

# COMMITTED PICTURES OF THE DOUBLE-RATE DERIVATIVE
# make runs/place_x2.png runs/route_x2.png GRADE=x2: the placed density and the routed
# layout in 32 colours, each noting the DEF that it shows.
# x2_picture,SOURCE,DEF
define x2_picture
	test "$(GRADE)" = x2 || { echo "$@: run with GRADE=x2"; exit 1; }
	convert $(1) -strip -colors 32 -set comment "Made by make $@ GRADE=x2 at commit $$(git rev-parse --short HEAD) from $(2) sha256 $$(sha256sum < $(2) | cut -d' ' -f1)" \
	  -define png:include-chunk=tEXt PNG8:$@
endef

runs/place_x2.png: $(PNR_DIR)/place.png
	$(call x2_picture,$<,$(PNR_DIR)/place.def)

runs/route_x2.png: $(PNR_DIR)/final.png
	$(call x2_picture,$<,$(PNR_DIR)/final.def)

# TRACK BUDGET
# Nets through each channel mouth and past each bank in the strips, against the tracks
# there, and the cell area of each region, from a placed or routed database.
.PHONY: track-budget
TRACK_BUDGET_DB ?= $(PNR_DIR)/place.odb
track-budget: $(FLOW_DIR)/track_budget.tcl $(FLOW_DIR)/regions.tcl
	test -s $(TRACK_BUDGET_DB) || { echo "track-budget: $(TRACK_BUDGET_DB) is missing"; exit 1; }
	$(FLOW_ENV) DB=$(TRACK_BUDGET_DB) OUT=$(PNR_DIR)/track_budget.tsv \
	  $(PNR_RUN) -log $(PNR_DIR)/track_budget.log $(FLOW_DIR)/track_budget.tcl > /dev/null || { tail -5 $(PNR_DIR)/track_budget.log; exit 1; }
	cat $(PNR_DIR)/track_budget.tsv

# CONGESTION
# Routed usage of each region's tracks and a fresh global route of the whole placement,
# from a placed or routed database, as a table of regions by layer.
.PHONY: congestion
CONGESTION_DB ?= $(PNR_DIR)/place.odb
CONGESTION_OUT ?= $(PNR_DIR)/congestion.tsv
congestion: $(FLOW_DIR)/congestion.tcl $(FLOW_DIR)/regions.tcl
	test -s $(CONGESTION_DB) || { echo "congestion: $(CONGESTION_DB) is missing"; exit 1; }
	$(FLOW_ENV) DB=$(CONGESTION_DB) OUT=$(CONGESTION_OUT) \
	  $(PNR_RUN) -log $(basename $(CONGESTION_OUT)).log $(FLOW_DIR)/congestion.tcl > /dev/null || { tail -5 $(basename $(CONGESTION_OUT)).log; exit 1; }
	@awk -F'\t' '$$1 == "usage" { used[$$2] = used[$$2] sprintf(" %5.1f", $$5 > 0 ? 100 * $$4 / $$5 : 0); \
	  if (!($$2 in seen)) { seen[$$2] = 1; order[++count] = $$2 } } \
	  $$1 == "usage" && !($$3 in layer_seen) { layer_seen[$$3] = 1; layers = layers sprintf(" %5s", $$3) } \
	  $$1 ~ /^(overflow|overflow_worst|hottest|hottest_usage|global_route)$$/ { extra = extra $$0 "\n" } \
	  END { printf "%-40s%s  (routed %% of free track length)\n", "region", layers; \
	    for (i = 1; i <= count; i++) printf "%-40s%s\n", order[i], used[order[i]]; printf "%s", extra }' $(CONGESTION_OUT)

# FLOW AGAINST SIGN-OFF
# A sign-off run's 20 worst setup endpoints at ss and hold endpoints at ff in the
# functional mode, timed again on the flow's own extraction with the platform's and
# with the kit's wire values.
RC_SIGNOFF ?= $(BUILD)/signoff/full$(GRADE_SUFFIX)
RC_DIR := $(PNR_DIR)/rc-compare

# rc_session,CHECK,LIBS,RULES,VALUES
define rc_session
	$(FLOW_ENV) DB=$(PNR_DIR)/final.odb LIB_FILES="$(2)" SDC_FILES=$(SDC_FUNC) PDK_ROOT=$(PDK_ROOT) \
	  RC=$(4) RULES=$(3) CHECK=$(1) ENDPOINTS=$(RC_DIR)/$(1).txt OUT=$(RC_DIR)/$(1)-$(4).tsv \
	  $(PNR_RUN) -log $(RC_DIR)/$(1)-$(4).log $(FLOW_DIR)/rc_compare.tcl > /dev/null || { tail -5 $(RC_DIR)/$(1)-$(4).log; exit 1; }
endef

.PHONY: rc-compare
# The routed database is read as it stands, because asking for it would check every stage
# behind it under the current settings and could lay it out again.
rc-compare: $(FLOW_DIR)/rc_compare.tcl $(FLOW_DIR)/kit_rc.tcl scripts/rc_compare.py
	test -s $(PNR_DIR)/final.odb || { echo "rc-compare: $(PNR_DIR)/final.odb is missing"; exit 1; }
	rm -rf $(RC_DIR) && mkdir -p $(RC_DIR)
	$(PYTHON) scripts/rc_compare.py select --signoff $(RC_SIGNOFF)/timing/func/ss_100C_1v60/sta.tsv --check setup -o $(RC_DIR)/setup.txt
	$(PYTHON) scripts/rc_compare.py select --signoff $(RC_SIGNOFF)/timing/func/ff_n40C_1v95/sta.tsv --check hold -o $(RC_DIR)/hold.txt
	$(call rc_session,setup,$(LIB_FILES),max,platform)
	$(call rc_session,setup,$(LIB_FILES),max,kit)
	$(call rc_session,hold,$(FAST_LIB_FILES),min,platform)
	$(call rc_session,hold,$(FAST_LIB_FILES),min,kit)
	{ $(PYTHON) scripts/rc_compare.py table --signoff $(RC_SIGNOFF)/timing/func/ss_100C_1v60/sta.tsv --check setup \
	    --corner ss_100C_1v60 --flow platform $(RC_DIR)/setup-platform.tsv --flow kit $(RC_DIR)/setup-kit.tsv && \
	  $(PYTHON) scripts/rc_compare.py table --signoff $(RC_SIGNOFF)/timing/func/ff_n40C_1v95/sta.tsv --check hold \
	    --corner ff_n40C_1v95 --flow platform $(RC_DIR)/hold-platform.tsv --flow kit $(RC_DIR)/hold-kit.tsv; } > $(RC_DIR)/table.rst
	cat $(RC_DIR)/table.rst
