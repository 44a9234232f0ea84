# REVISION FIGURES
# Congestion and worst paths of each revision's routed database, measured afresh, and the
# tables in runs/ that join them with each revision's sign-off report.
# make signoff writes the base to full, and each late change to a folder of its own.
FIGURES_DIR ?= $(BUILD)/figures
REVISIONS ?= base eco1 eco2 swe_radon_100 swe_radon_compact swe_radon_compact-eco1 swe_radon_compact-eco2 swe_radon_lp \
  swe_radon_x2
FIGURES_NOTES ?= runs/figures-notes.toml
RUN_TABLE ?= runs/runs.csv
PNR_DIR_base ?= $(PNR_DIR)
PNR_DIR_eco1 ?= $(BUILD)/eco1/pnr
PNR_DIR_eco2 ?= $(BUILD)/eco2/pnr
SIGNOFF_REPORT_base ?= $(BUILD)/signoff/full/report.json
SIGNOFF_REPORT_eco1 ?= $(BUILD)/signoff/eco1/report.json
SIGNOFF_REPORT_eco2 ?= $(BUILD)/signoff/eco2/report.json
PNR_DIR_swe_radon_100 ?= $(BUILD)/pnr_100
SIGNOFF_REPORT_swe_radon_100 ?= $(BUILD)/signoff/full_100/report.json
PNR_DIR_swe_radon_compact ?= $(BUILD)/pnr_compact
SIGNOFF_REPORT_swe_radon_compact ?= $(BUILD)/signoff/full_compact/report.json
PNR_DIR_swe_radon_compact-eco1 ?= $(BUILD)/compact-eco1/pnr
SIGNOFF_REPORT_swe_radon_compact-eco1 ?= $(BUILD)/signoff/compact-eco1/report.json
PNR_DIR_swe_radon_compact-eco2 ?= $(BUILD)/compact-eco2/pnr
SIGNOFF_REPORT_swe_radon_compact-eco2 ?= $(BUILD)/signoff/compact-eco2/report.json
PNR_DIR_swe_radon_lp ?= $(BUILD)/pnr_lp
SIGNOFF_REPORT_swe_radon_lp ?= $(BUILD)/signoff/full_lp/report.json
PNR_DIR_swe_radon_x2 ?= $(BUILD)/pnr_x2
SIGNOFF_REPORT_swe_radon_x2 ?= $(BUILD)/signoff/full_x2/report.json

# The 100 MHz grade and the double-rate derivative are measured under their own constraints
# and settings, the compact derivative, its metal-only revisions and the low-power revision
# under their own settings and the base's constraints.
GRADE_OF_swe_radon_100 := 100
GRADE_OF_swe_radon_compact := compact
GRADE_OF_swe_radon_compact-eco1 := compact
GRADE_OF_swe_radon_compact-eco2 := compact
GRADE_OF_swe_radon_lp := lp
GRADE_OF_swe_radon_x2 := x2
grade_of = $(or $(GRADE_OF_$(1)),83)
grade_config = $(if $(filter 83 compact lp,$(call grade_of,$(1))),$(TOP),$(TOP)_$(call grade_of,$(1)))
ECO_LOG_eco1 ?= $(PNR_DIR_eco1)/eco.log
ECO_LOG_eco2 ?= $(PNR_DIR_eco2)/eco.log
ECO_LOG_swe_radon_compact-eco1 ?= $(PNR_DIR_swe_radon_compact-eco1)/eco.log
ECO_LOG_swe_radon_compact-eco2 ?= $(PNR_DIR_swe_radon_compact-eco2)/eco.log

# Listings beside a layout that the tables read: the derivative's spare cells, and the
# metal-only revisions' comparison of their DEFs with the snapshot's (make compact-ecoN-changes).
LISTINGS_swe_radon_compact := spares.txt
LISTINGS_swe_radon_compact-eco1 := spares.txt changes.txt
LISTINGS_swe_radon_compact-eco2 := spares.txt changes.txt
LISTINGS_swe_radon_x2 := spares.txt

# The double-rate derivative reads its own SRAM's views, whatever GRADE says.
figures-swe_radon_x2: SRAM_LIB := $(VIEWS_DIR)/$(SRAM_x2)_TT_1p8V_25C.lib
figures-swe_radon_x2: SRAM_LEF := $(VIEWS_DIR)/$(SRAM_x2).lef
FIGURES_SCRIPTS := $(FLOW_DIR)/regions.tcl $(FLOW_DIR)/congestion.tcl $(FLOW_DIR)/paths.tcl scripts/figures.py scripts/power_breakdown.py

# The figures name the commit that measured them, marked where the scripts differ from it.
FIGURES_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- $(FIGURES_SCRIPTS)),+changes)
FIGURES_VARIABLES = REVISIONS FIGURES_NOTES $(foreach revision,$(REVISIONS),PNR_DIR_$(revision) SIGNOFF_REPORT_$(revision) ECO_LOG_$(revision))
FIGURES_SETTINGS = $(strip $(foreach variable,$(FIGURES_VARIABLES),$(if $(filter command line,$(origin $(variable))),$(variable)=$(if $(word 2,$($(variable))),'$($(variable))',$($(variable))))))
FIGURES_COMMAND = $(strip make figures $(FIGURES_SETTINGS))
FIGURES_MERGE_COMMAND = $(strip make figures-merge $(FIGURES_SETTINGS))

# paths_session,REVISION,MODE,SDC,CORNER,CHECK,LIBS,SPEF
define paths_session
	DB=$(PNR_DIR_$(1))/final.odb LIB_FILES="$(6)" SPEF=$(PNR_DIR_$(1))/$(7) SDC_FILES=$(3) \
	  GRADE_SETTINGS=$(FLOW_DIR)/grade_$(call grade_of,$(1)).tcl \
	  MODE=$(2) CORNER=$(4) CHECK=$(5) OUT=$(FIGURES_DIR)/$(1)/paths-$(2)-$(4).tsv \
	  $(PNR_RUN) -log $(FIGURES_DIR)/$(1)/paths-$(2)-$(4).log $(FLOW_DIR)/paths.tcl
endef

.PHONY: figures figures-measure figures-tables figures-merge power-breakdown $(addprefix figures-,$(REVISIONS))

# POWER BREAKDOWN
# Each revision's sign-off power by group, unit and cell kind, from the files of its
# sign-off run (runs/power-breakdown.rst). The SRAM estimate is the specification's,
# 7.2 mW at 100 MHz.
SRAM_ESTIMATE_MW := 6.0
SRAM_ESTIMATE_MW_swe_radon_100 := 7.2
signoff_run_dir = $(patsubst %/,%,$(dir $(SIGNOFF_REPORT_$(1))))
power_breakdown_command = $(PYTHON) scripts/power_breakdown.py --name $(1) --macro-mw $(or $(SRAM_ESTIMATE_MW_$(1)),$(SRAM_ESTIMATE_MW)) \
  --report $(SIGNOFF_REPORT_$(1)) --instances $(call signoff_run_dir,$(1))/power/instances.tsv \
  --netlist $(call signoff_run_dir,$(1))/layout/final.v --activity $(call signoff_run_dir,$(1))/activity/activity.tcl --json $(2)
define power_breakdown
	$(call power_breakdown_command,$(1),$(2))

endef

power-breakdown:
	@mkdir -p $(FIGURES_DIR)/power
	$(foreach revision,$(REVISIONS),$(call power_breakdown,$(revision),$(FIGURES_DIR)/power/$(revision).json))

# The sessions run on four threads, whatever THREADS says elsewhere, so that a second run
# routes and times the same way. The revisions run one after another.
FIGURES_THREADS := 4
.NOTPARALLEL: figures-measure

figures:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) figures-measure THREADS=$(FIGURES_THREADS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) figures-tables

figures-measure: $(addprefix figures-,$(REVISIONS))

FIGURES_INPUTS = $(foreach revision,$(REVISIONS),--revision $(revision) $(FIGURES_DIR)/$(revision) $(SIGNOFF_REPORT_$(revision)) $(or $(ECO_LOG_$(revision)),none)) \
  $(foreach revision,$(REVISIONS),$(if $(filter spares.txt,$(LISTINGS_$(revision))),--spares $(revision) $(FIGURES_DIR)/$(revision)/spares.txt)) \
  $(foreach revision,$(REVISIONS),$(if $(filter changes.txt,$(LISTINGS_$(revision))),--changes $(revision) $(FIGURES_DIR)/$(revision)/changes.txt)) \
  --rst runs/figures.rst --markdown runs/figures.md --paths runs/paths.rst

figures-tables:
	$(PYTHON) scripts/figures.py --notes $(FIGURES_NOTES) --runs $(RUN_TABLE) --command "$(FIGURES_COMMAND)" $(FIGURES_INPUTS)

# ONE REVISION
# make figures-merge REVISIONS=NAME measures the revisions named and joins their columns and
# sections into the documents in runs/ as they stand, so that a new layout gets its column
# without the others being built again. A late change must come with the revision whose
# placement it keeps.
figures-merge:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) figures-measure THREADS=$(FIGURES_THREADS)
	$(PYTHON) scripts/figures.py --merge --notes $(FIGURES_NOTES) --runs $(RUN_TABLE) --command "$(FIGURES_MERGE_COMMAND)" \
	  $(FIGURES_INPUTS)

# The layout folders of the late changes can be made again while this runs, so the inputs'
# sums are taken before and compared after.
$(addprefix figures-,$(REVISIONS)): figures-%:
	@test "$(THREADS)" = "$(FIGURES_THREADS)" || { echo "figures $*: THREADS is $(THREADS), run make figures"; exit 1; }
	@for file in final.odb final.def final_slow.spef final_fast.spef $(LISTINGS_$*); do \
	  test -f $(PNR_DIR_$*)/$$file || { echo "figures $*: $(PNR_DIR_$*)/$$file is missing"; exit 1; }; \
	done
	@for index in 1 2 3; do \
	  test -f $(PNR_DIR_$*)/clock_tree_$$index.tsv || { echo "figures $*: $(PNR_DIR_$*)/clock_tree_$$index.tsv is missing, run the clock tree check"; exit 1; }; \
	done
	rm -rf $(FIGURES_DIR)/$*
	mkdir -p $(FIGURES_DIR)/$*
	cp $(PNR_DIR_$*)/clock_tree_[123].tsv $(addprefix $(PNR_DIR_$*)/,$(LISTINGS_$*)) $(FIGURES_DIR)/$*/
	cd $(PNR_DIR_$*) && sha256sum final.odb final.def final_slow.spef final_fast.spef $(LISTINGS_$*) > $(abspath $(FIGURES_DIR))/$*/layout.sum
	@# A sign-off run whose power check gave no figure has nothing to break down. power.missing
	@# stands in for the breakdown, and the tables give the power rows as missing with the
	@# check's status and reason from the report.
	if grep -q '"power_mw":' $(SIGNOFF_REPORT_$*); then \
	  $(call power_breakdown_command,$*,$(FIGURES_DIR)/$*/power.json); \
	else \
	  echo "figures $*: $(SIGNOFF_REPORT_$*) has no power, so its power rows will be missing"; \
	  echo "$(SIGNOFF_REPORT_$*)" > $(FIGURES_DIR)/$*/power.missing; \
	fi
	$(FLOW_ENV) $(CORNER_ENV) GRADE_SETTINGS=$(FLOW_DIR)/grade_$(call grade_of,$*).tcl SDC_FILES=constraints/$(call grade_config,$*).sdc \
	  RESULTS=$(FIGURES_DIR)/$* DB=$(PNR_DIR_$*)/final.odb OUT=$(FIGURES_DIR)/$*/congestion.tsv \
	  $(PNR_RUN) -log $(FIGURES_DIR)/$*/congestion.log $(FLOW_DIR)/congestion.tcl
	$(call paths_session,$*,func,constraints/$(call grade_config,$*)_func.sdc,ss_100C_1v60,setup,$(LIB_FILES),final_slow.spef)
	$(call paths_session,$*,func,constraints/$(call grade_config,$*)_func.sdc,ff_n40C_1v95,hold,$(FAST_LIB_FILES),final_fast.spef)
	$(call paths_session,$*,shift,constraints/$(call grade_config,$*)_shift.sdc,ss_100C_1v60,setup,$(LIB_FILES),final_slow.spef)
	$(call paths_session,$*,shift,constraints/$(call grade_config,$*)_shift.sdc,ff_n40C_1v95,hold,$(FAST_LIB_FILES),final_fast.spef)
	cd $(PNR_DIR_$*) && sha256sum --check --quiet $(abspath $(FIGURES_DIR))/$*/layout.sum || \
	  { echo "figures $*: the layout in $(PNR_DIR_$*) changed during the run, run it again"; exit 1; }
	echo "$(FIGURES_COMMIT)" > $(FIGURES_DIR)/$*/commit

# PICTURES OF THE DERIVATIVE AND ITS METAL-ONLY REVISIONS
# The derivative's routed layout with its spare clusters numbered as in spares.txt, and each
# revision's with the nets that it rerouted, whole and zoomed. Each picture in runs/ carries
# the sum of the DEF that it shows, which check-pictures compares with the layout as it stands.
PICTURE_DIR := $(BUILD)/pictures
SPARES_LAYOUT := $(BUILD)/pnr_compact
REROUTED_LAYOUT_1 := $(BUILD)/compact-eco1/pnr
REROUTED_LAYOUT_2 := $(BUILD)/compact-eco2/pnr

.PHONY: routed-picture-spares routed-picture-compact-eco1 routed-picture-compact-eco2 check-pictures
routed-picture-spares: runs/route_compact_spares.png
routed-picture-compact-eco1: runs/route_compact-eco1.png
routed-picture-compact-eco2: runs/route_compact-eco2.png

# picture_stamp,FILES
define picture_stamp
	@for file in $(1); do \
	  test -s $$file || { echo "pictures: $$file is missing, run the layout first"; exit 1; }; \
	done
	$(call write_stamp,$(1))
endef

# picture_run,SCRIPT,DEF,IMAGE,VARIABLES
define picture_run
	LEF_FILES="$(LEF_FILES)" DEF=$(2) IMAGE=$(3) $(strip $(4)) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -log $(basename $(3)).log $(FLOW_DIR)/$(1) > /dev/null || { tail -5 $(basename $(3)).log; exit 1; }
endef

# The sum comes from the stamp, and the DEF must still have it after the session.
# picture_keep,IMAGE,PICTURE,DEF,STAMP,TARGET,SCRIPT
define picture_keep
	sum=$$(grep " $(3)$$" $(4) | cut -d' ' -f1); \
	  test "$$sum" = "$$(sha256sum < $(3) | cut -d' ' -f1)" || { echo "pictures: $(3) changed during the run, run it again"; exit 1; }; \
	  commit=$$(git rev-parse --short HEAD)$$(git status --porcelain -- $(FLOW_DIR)/$(6) | grep -q . && echo +changes); \
	  convert $(1) -strip -colors 32 -set comment "Made by make $(strip $(5)) at commit $$commit from $(3) sha256 $$sum" \
	    -define png:include-chunk=tEXt PNG8:$(2)
endef

$(PICTURE_DIR)/spares.sum: FORCE
	$(call picture_stamp,$(SPARES_LAYOUT)/final.def $(SPARES_LAYOUT)/spares.txt $(FLOW_DIR)/spares_picture.tcl $(FLOW_DIR)/picture_gui.tcl)

$(PICTURE_DIR)/rerouted_1.sum $(PICTURE_DIR)/rerouted_2.sum: $(PICTURE_DIR)/rerouted_%.sum: FORCE
	$(call picture_stamp,$(REROUTED_LAYOUT_$*)/final.def $(REROUTED_LAYOUT_$*)/rerouted_nets.txt $(REROUTED_LAYOUT_$*)/spares_taken.txt \
	  $(FLOW_DIR)/rerouted_picture.tcl $(FLOW_DIR)/picture_gui.tcl)

runs/route_compact_spares.png: $(PICTURE_DIR)/spares.sum
	$(call picture_run,spares_picture.tcl,$(SPARES_LAYOUT)/final.def,$(PICTURE_DIR)/route_compact_spares.png,SPARES=$(SPARES_LAYOUT)/spares.txt)
	$(call picture_keep,$(PICTURE_DIR)/route_compact_spares.png,$@,$(SPARES_LAYOUT)/final.def,$<,routed-picture-spares,spares_picture.tcl)

runs/route_compact-eco%.png runs/route_compact-eco%_zoom.png: $(PICTURE_DIR)/rerouted_%.sum
	$(call picture_run,rerouted_picture.tcl,$(REROUTED_LAYOUT_$*)/final.def,$(PICTURE_DIR)/route_compact-eco$*.png,\
	  NETS=$(REROUTED_LAYOUT_$*)/rerouted_nets.txt TAKEN=$(REROUTED_LAYOUT_$*)/spares_taken.txt)
	$(call picture_keep,$(PICTURE_DIR)/route_compact-eco$*.png,runs/route_compact-eco$*.png,$(REROUTED_LAYOUT_$*)/final.def,$<,\
	  routed-picture-compact-eco$*,rerouted_picture.tcl)
	$(call picture_keep,$(PICTURE_DIR)/route_compact-eco$*_zoom.png,runs/route_compact-eco$*_zoom.png,$(REROUTED_LAYOUT_$*)/final.def,$<,\
	  routed-picture-compact-eco$*,rerouted_picture.tcl)

# PICTURES OF THE LOW-POWER REVISION AND THE DOUBLE-RATE DERIVATIVE
# The revision's routed layout, and the clock nets of the base, the revision and the
# derivative.
CLOCK_LAYOUT_base := $(BUILD)/pnr
CLOCK_LAYOUT_lp := $(BUILD)/pnr_lp
CLOCK_LAYOUT_x2 := $(BUILD)/pnr_x2

.PHONY: routed-picture-lp clock-pictures
routed-picture-lp: runs/route_lp.png
clock-pictures: runs/clock_tree.png runs/clock_tree_lp.png runs/clock_tree_x2.png

$(PICTURE_DIR)/route_lp.sum: FORCE
	$(call picture_stamp,$(CLOCK_LAYOUT_lp)/final.def $(FLOW_DIR)/routed_picture.tcl)

$(PICTURE_DIR)/clock_base.sum $(PICTURE_DIR)/clock_lp.sum $(PICTURE_DIR)/clock_x2.sum: $(PICTURE_DIR)/clock_%.sum: FORCE
	$(call picture_stamp,$(CLOCK_LAYOUT_$*)/final.def $(FLOW_DIR)/clock_picture.tcl)

runs/route_lp.png: $(PICTURE_DIR)/route_lp.sum
	$(call picture_run,routed_picture.tcl,$(CLOCK_LAYOUT_lp)/final.def,$(PICTURE_DIR)/route_lp.png,)
	$(call picture_keep,$(PICTURE_DIR)/route_lp.png,$@,$(CLOCK_LAYOUT_lp)/final.def,$<,routed-picture-lp,routed_picture.tcl)

runs/clock_tree.png: $(PICTURE_DIR)/clock_base.sum
	$(call picture_run,clock_picture.tcl,$(CLOCK_LAYOUT_base)/final.def,$(PICTURE_DIR)/clock_base.png,)
	$(call picture_keep,$(PICTURE_DIR)/clock_base.png,$@,$(CLOCK_LAYOUT_base)/final.def,$<,clock-pictures,clock_picture.tcl)

runs/clock_tree_lp.png: $(PICTURE_DIR)/clock_lp.sum
	$(call picture_run,clock_picture.tcl,$(CLOCK_LAYOUT_lp)/final.def,$(PICTURE_DIR)/clock_lp.png,)
	$(call picture_keep,$(PICTURE_DIR)/clock_lp.png,$@,$(CLOCK_LAYOUT_lp)/final.def,$<,clock-pictures,clock_picture.tcl)

# The derivative's DEF places the 1 KB macro, whatever GRADE says.
runs/clock_tree_x2.png: SRAM_LEF := $(VIEWS_DIR)/$(SRAM_x2).lef
runs/clock_tree_x2.png: $(PICTURE_DIR)/clock_x2.sum
	$(call picture_run,clock_picture.tcl,$(CLOCK_LAYOUT_x2)/final.def,$(PICTURE_DIR)/clock_x2.png,)
	$(call picture_keep,$(PICTURE_DIR)/clock_x2.png,$@,$(CLOCK_LAYOUT_x2)/final.def,$<,clock-pictures,clock_picture.tcl)

# picture_check,PICTURE,DEF
define picture_check
	@test -s $(1) || { echo "check-pictures: $(1) is missing"; exit 1; }
	@test -s $(2) || { echo "check-pictures: $(2) is missing"; exit 1; }
	@made=$$(identify -format '%c' $(1) | sed -n 's/.* sha256 \([0-9a-f]\{64\}\)$$/\1/p'); \
	  test -n "$$made" || { echo "check-pictures: $(1) names no layout"; exit 1; }; \
	  test "$$made" = "$$(sha256sum < $(2) | cut -d' ' -f1)" || \
	    { echo "check-pictures: $(1) shows DEF $$(echo $$made | cut -c1-12), not $(2) as it stands"; exit 1; }; \
	  echo "check-pictures: $(1) shows $(2) ($$(echo $$made | cut -c1-12))"
endef

check-pictures:
	$(call picture_check,runs/route_lp.png,$(CLOCK_LAYOUT_lp)/final.def)
	$(call picture_check,runs/clock_tree.png,$(CLOCK_LAYOUT_base)/final.def)
	$(call picture_check,runs/clock_tree_lp.png,$(CLOCK_LAYOUT_lp)/final.def)
	$(call picture_check,runs/clock_tree_x2.png,$(CLOCK_LAYOUT_x2)/final.def)
	$(call picture_check,runs/route_compact_spares.png,$(SPARES_LAYOUT)/final.def)
	$(call picture_check,runs/route_compact-eco1.png,$(REROUTED_LAYOUT_1)/final.def)
	$(call picture_check,runs/route_compact-eco1_zoom.png,$(REROUTED_LAYOUT_1)/final.def)
	$(call picture_check,runs/route_compact-eco2.png,$(REROUTED_LAYOUT_2)/final.def)
	$(call picture_check,runs/route_compact-eco2_zoom.png,$(REROUTED_LAYOUT_2)/final.def)
