# REVISION FIGURES
# Congestion and worst paths of each revision's routed database, measured afresh, and the
# tables in runs/ that join them with each revision's sign-off report.
# make signoff writes the base to full, and each late change to a folder of its own.
FIGURES_DIR ?= $(BUILD)/figures
REVISIONS ?= base eco1 eco2 swe_radon_100 swe_radon_compact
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

# The 100 MHz grade is measured under its own constraints and settings, the compact
# derivative under its own settings and the base's constraints.
GRADE_OF_swe_radon_100 := 100
GRADE_OF_swe_radon_compact := compact
grade_of = $(or $(GRADE_OF_$(1)),83)
grade_config = $(if $(filter 83 compact,$(call grade_of,$(1))),$(TOP),$(TOP)_$(call grade_of,$(1)))
ECO_LOG_eco1 ?= $(PNR_DIR_eco1)/eco.log
ECO_LOG_eco2 ?= $(PNR_DIR_eco2)/eco.log
FIGURES_SCRIPTS := $(FLOW_DIR)/regions.tcl $(FLOW_DIR)/congestion.tcl $(FLOW_DIR)/paths.tcl scripts/figures.py

# The figures name the commit that measured them, marked where the scripts differ from it.
FIGURES_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- $(FIGURES_SCRIPTS)),+changes)
FIGURES_VARIABLES = REVISIONS FIGURES_NOTES $(foreach revision,$(REVISIONS),PNR_DIR_$(revision) SIGNOFF_REPORT_$(revision) ECO_LOG_$(revision))
FIGURES_SETTINGS = $(strip $(foreach variable,$(FIGURES_VARIABLES),$(if $(filter command line,$(origin $(variable))),$(variable)=$(if $(word 2,$($(variable))),'$($(variable))',$($(variable))))))
FIGURES_COMMAND = $(strip make figures $(FIGURES_SETTINGS))

# paths_session,REVISION,MODE,SDC,CORNER,CHECK,LIBS,SPEF
define paths_session
	DB=$(PNR_DIR_$(1))/final.odb LIB_FILES="$(6)" SPEF=$(PNR_DIR_$(1))/$(7) SDC_FILES=$(3) \
	  MODE=$(2) CORNER=$(4) CHECK=$(5) OUT=$(FIGURES_DIR)/$(1)/paths-$(2)-$(4).tsv \
	  $(PNR_RUN) -log $(FIGURES_DIR)/$(1)/paths-$(2)-$(4).log $(FLOW_DIR)/paths.tcl
endef

.PHONY: figures figures-measure figures-tables $(addprefix figures-,$(REVISIONS))

# The sessions run on four threads, whatever THREADS says elsewhere, so that a second run
# routes and times the same way. The revisions run one after another.
FIGURES_THREADS := 4
.NOTPARALLEL: figures-measure

figures:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) figures-measure THREADS=$(FIGURES_THREADS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) figures-tables

figures-measure: $(addprefix figures-,$(REVISIONS))

figures-tables:
	$(PYTHON) scripts/figures.py --notes $(FIGURES_NOTES) --runs $(RUN_TABLE) --command "$(FIGURES_COMMAND)" \
	  $(foreach revision,$(REVISIONS),--revision $(revision) $(FIGURES_DIR)/$(revision) $(SIGNOFF_REPORT_$(revision)) $(or $(ECO_LOG_$(revision)),none)) \
	  --rst runs/figures.rst --markdown runs/figures.md --paths runs/paths.rst

# The layout folders of the late changes can be made again while this runs, so the inputs'
# sums are taken before and compared after.
$(addprefix figures-,$(REVISIONS)): figures-%:
	@test "$(THREADS)" = "$(FIGURES_THREADS)" || { echo "figures $*: THREADS is $(THREADS), run make figures"; exit 1; }
	@for file in final.odb final.def final_slow.spef final_fast.spef; do \
	  test -f $(PNR_DIR_$*)/$$file || { echo "figures $*: $(PNR_DIR_$*)/$$file is missing"; exit 1; }; \
	done
	@for index in 1 2 3; do \
	  test -f $(PNR_DIR_$*)/clock_tree_$$index.tsv || { echo "figures $*: $(PNR_DIR_$*)/clock_tree_$$index.tsv is missing, run the clock tree check"; exit 1; }; \
	done
	rm -rf $(FIGURES_DIR)/$*
	mkdir -p $(FIGURES_DIR)/$*
	cp $(PNR_DIR_$*)/clock_tree_[123].tsv $(FIGURES_DIR)/$*/
	cd $(PNR_DIR_$*) && sha256sum final.odb final.def final_slow.spef final_fast.spef > $(abspath $(FIGURES_DIR))/$*/layout.sum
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
