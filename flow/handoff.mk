# HAND-OFF VIEWS
# Each revision's views are taken from its routed design as it stands in $(PNR_DIR) and go
# to a folder of their own under the same file names. No rule here names a target of the
# flow, because asking for one would check every stage behind it and can run the layout
# again. make finish gds (base), make ecoN-layout ecoN-reports or make compact-ecoN-layout
# compact-ecoN-reports must have been run first.
HANDOFF_ROOT := $(BUILD)/handoff
HANDOFF_DIR ?= $(HANDOFF_ROOT)/base
HANDOFF_SDC_DIR ?= constraints
HANDOFF_CONFIG ?= $(if $(SDC_NAME),$(SDC_NAME),$(TOP))
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_DIE ?= 4935.80 1245.76
HANDOFF_PINS ?= doc/integration_pins.rst
HANDOFF_DIE_compact := 4099.98 1022.72
HANDOFF_PINS_compact := doc/integration_pins_compact.rst
HANDOFF_DIE_x2 := 5639.60 1408.96
HANDOFF_PINS_x2 := doc/integration_pins_x2.rst
ROUTED_DB = $(PNR_DIR)/final.odb

handoff_libs_ss_100C_1v60 = $(LIB_FILES)
handoff_libs_tt_025C_1v80 = $(TYPICAL_LIB_FILES)
handoff_libs_ff_n40C_1v95 = $(FAST_LIB_FILES)

# SIGN-OFF RUNS
# Each revision's views take the parasitics of its sign-off run, so that the SPEF and the
# models are those that sign-off timed. The flow's own extraction takes the platform's
# via resistances, which put the clock arrival 87 ps earlier at ss and port slacks up to
# 110 ps away from sign-off's.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/full
HANDOFF_SIGNOFF_base ?= $(BUILD)/signoff/full
HANDOFF_SIGNOFF_eco1 ?= $(BUILD)/signoff/eco1
HANDOFF_SIGNOFF_eco2 ?= $(BUILD)/signoff/eco2
HANDOFF_SIGNOFF_100 ?= $(BUILD)/signoff/full_100
HANDOFF_SIGNOFF_compact ?= $(BUILD)/signoff/full_compact
HANDOFF_SIGNOFF_compact-eco1 ?= $(BUILD)/signoff/compact-eco1
HANDOFF_SIGNOFF_compact-eco2 ?= $(BUILD)/signoff/compact-eco2
HANDOFF_SIGNOFF_lp ?= $(BUILD)/signoff/full_lp
HANDOFF_SIGNOFF_x2 ?= $(BUILD)/signoff/full_x2

# A folder of CORNER.spef files from an extraction of the routed design; left empty, the
# flow's final extraction. Every view of a corner takes the same.
HANDOFF_PARASITICS ?=
handoff_extraction = $(if $(HANDOFF_PARASITICS),$(HANDOFF_PARASITICS)/$(1).spef,$(PNR_DIR)/final_$(2).spef)
handoff_spef_ss_100C_1v60 = $(call handoff_extraction,ss_100C_1v60,slow)
handoff_spef_tt_025C_1v80 = $(call handoff_extraction,tt_025C_1v80,typical)
handoff_spef_ff_n40C_1v95 = $(call handoff_extraction,ff_n40C_1v95,fast)
handoff_mode_sdc = $(HANDOFF_SDC_DIR)/$(HANDOFF_CONFIG)_$(1).sdc

# A model's stem is MODE_CORNER, such as shift_ff_n40C_1v95.
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(patsubst $(call view_mode,$(1))_%,%,$(1))

VIEW_STEMS := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_LIBS := $(foreach stem,$(VIEW_STEMS),$(HANDOFF_DIR)/$(TOP)_$(stem).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_SDCS := $(foreach stem,$(VIEW_STEMS),$(HANDOFF_DIR)/$(TOP)_$(stem).sdc)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBS) \
  $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
LIB_STAMPS := $(foreach stem,$(VIEW_STEMS),$(HANDOFF_WORK)/lib_$(stem).sum)
SPEF_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/spef_$(corner).sum)
SDC_STAMPS := $(foreach stem,$(VIEW_STEMS),$(HANDOFF_WORK)/sdc_$(stem).sum)
VIEW_SDCS := $(foreach stem,$(VIEW_STEMS),$(HANDOFF_WORK)/view_$(stem).sdc)
SLACK_TABLES := $(foreach stem,$(VIEW_STEMS),$(HANDOFF_WORK)/slack_$(stem).tsv)

HANDOFF_CHECK = $(PYTHON) $(FLOW_DIR)/handoff_check.py --dir $(HANDOFF_DIR) --top $(TOP) --pins $(HANDOFF_PINS) \
  --die $(HANDOFF_DIE) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --slow ss_100C_1v60 --fast ff_n40C_1v95

.PHONY: handoff handoff-base handoff-eco1 handoff-eco2 handoff-100 handoff-compact handoff-compact-eco1 handoff-compact-eco2
.PHONY: handoff-lp handoff-x2
.PHONY: handoff-views check-handoff handoff-pins handoff-pins-compact handoff-pins-x2
.PHONY: check-handoff-sdc check-handoff-sdc-base check-handoff-sdc-eco1 check-handoff-sdc-eco2 check-handoff-sdc-100
.PHONY: check-handoff-sdc-compact check-handoff-sdc-compact-eco1 check-handoff-sdc-compact-eco2 check-handoff-sdc-lp
.PHONY: check-handoff-sdc-x2
.PHONY: check-handoff-sdc-views

# REVISIONS
# One revision after another, since each model session takes $(THREADS) threads. The
# 100 MHz grade, the derivatives and the low-power revision come after the three revisions
# of the 83.3 MHz grade, so that those are written even before the other layouts exist.
handoff:
	$(MAKE) handoff-base
	$(MAKE) handoff-eco1
	$(MAKE) handoff-eco2
	$(MAKE) handoff-100
	$(MAKE) handoff-compact
	$(MAKE) handoff-compact-eco1
	$(MAKE) handoff-compact-eco2
	$(MAKE) handoff-lp
	$(MAKE) handoff-x2
	$(MAKE) check-handoff-sdc

handoff-base:
	$(MAKE) handoff-views PNR_DIR=$(BUILD)/pnr HANDOFF_DIR=$(HANDOFF_ROOT)/base HANDOFF_SDC_DIR=constraints \
	  HANDOFF_PARASITICS=$(HANDOFF_SIGNOFF_base)/parasitics

# The revision's mode SDCs come from a patched copy of its own in the hand-off folder.
# build/eco1/src and build/eco2/src are left alone, because the revisions' checks and
# sign-off runs start there.
handoff-eco1 handoff-eco2: handoff-eco%:
	$(call eco_source,handoff/eco$*/work/sources,$(ECO$*_PATCHES))
	$(MAKE) handoff-views PNR_DIR=$(BUILD)/eco$*/pnr HANDOFF_DIR=$(HANDOFF_ROOT)/eco$* \
	  HANDOFF_SDC_DIR=$(HANDOFF_ROOT)/eco$*/work/sources/src/constraints \
	  HANDOFF_PARASITICS=$(HANDOFF_SIGNOFF_eco$*)/parasitics

# The grade's own layout and mode SDCs (constraints/swe_radon_100_func.sdc and _shift).
handoff-100:
	$(MAKE) handoff-views GRADE=100 HANDOFF_DIR=$(HANDOFF_ROOT)/$(TOP)_100 HANDOFF_SDC_DIR=constraints \
	  HANDOFF_PARASITICS=$(HANDOFF_SIGNOFF_100)/parasitics

# The low-power revision drops into the base's slot, so its abstract is held to the base's
# pin table and outline, and its models come from the base's mode SDCs.
handoff-lp:
	$(MAKE) handoff-views GRADE=lp HANDOFF_DIR=$(HANDOFF_ROOT)/$(TOP)_lp HANDOFF_SDC_DIR=constraints \
	  HANDOFF_PARASITICS=$(HANDOFF_SIGNOFF_lp)/parasitics

# The derivative has its own outline and pins, so its abstract is held to a pin table of
# its own, and its views take the base's mode SDCs.
handoff-compact:
	$(MAKE) handoff-views GRADE=compact HANDOFF_DIR=$(HANDOFF_ROOT)/$(TOP)_compact HANDOFF_SDC_DIR=constraints \
	  HANDOFF_DIE="$(HANDOFF_DIE_compact)" HANDOFF_PINS=$(HANDOFF_PINS_compact) \
	  HANDOFF_PARASITICS=$(HANDOFF_SIGNOFF_compact)/parasitics

# The derivative's metal-only revisions keep the derivative's outline and pins, so their
# abstracts are held to the derivative's pin table. Their mode SDCs come from a patched copy
# in the hand-off folder, because their sign-off runs read build/compact-ecoN/src.
handoff-compact-eco1 handoff-compact-eco2: handoff-compact-eco%:
	$(call eco_source,handoff/$(TOP)_compact-eco$*/work/sources,$(COMPACT_PATCHES_$*))
	$(MAKE) handoff-views GRADE=compact PNR_DIR=$(BUILD)/compact-eco$*/pnr HANDOFF_DIR=$(HANDOFF_ROOT)/$(TOP)_compact-eco$* \
	  HANDOFF_SDC_DIR=$(HANDOFF_ROOT)/$(TOP)_compact-eco$*/work/sources/src/constraints \
	  HANDOFF_DIE="$(HANDOFF_DIE_compact)" HANDOFF_PINS=$(HANDOFF_PINS_compact) \
	  HANDOFF_PARASITICS=$(HANDOFF_SIGNOFF_compact-eco$*)/parasitics

# The double-rate derivative has its own outline, pins and mode SDCs
# (constraints/swe_radon_x2_func.sdc and _shift), so its abstract is held to its own pin table.
handoff-x2:
	$(MAKE) handoff-views GRADE=x2 HANDOFF_DIR=$(HANDOFF_ROOT)/$(TOP)_x2 HANDOFF_SDC_DIR=constraints \
	  HANDOFF_DIE="$(HANDOFF_DIE_x2)" HANDOFF_PINS=$(HANDOFF_PINS_x2) \
	  HANDOFF_PARASITICS=$(HANDOFF_SIGNOFF_x2)/parasitics

# The mode SDCs of earlier hand-offs sourced the sign-off helper and are removed.
handoff-views: $(HANDOFF_VIEWS)
	rm -f $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
	$(HANDOFF_CHECK)

check-handoff:
	$(HANDOFF_CHECK)

# PIN TABLE
# Written from the base revision's abstract. Every revision's abstract is checked
# against it, so that a revision cannot move a pin unseen.
handoff-pins: $(HANDOFF_ROOT)/base/$(TOP).lef $(FLOW_DIR)/handoff_pins.py
	$(PYTHON) $(FLOW_DIR)/handoff_pins.py --lef $< --top $(TOP) --die $(HANDOFF_DIE) -o $(HANDOFF_PINS)

handoff-pins-compact: $(HANDOFF_ROOT)/$(TOP)_compact/$(TOP).lef $(FLOW_DIR)/handoff_pins.py
	$(PYTHON) $(FLOW_DIR)/handoff_pins.py --lef $< --top $(TOP) --die $(HANDOFF_DIE_compact) \
	  --source "compact derivative" --target handoff-pins-compact -o $(HANDOFF_PINS_compact)

handoff-pins-x2: $(HANDOFF_ROOT)/$(TOP)_x2/$(TOP).lef $(FLOW_DIR)/handoff_pins.py
	$(PYTHON) $(FLOW_DIR)/handoff_pins.py --lef $< --top $(TOP) --die $(HANDOFF_DIE_x2) \
	  --source "double-rate derivative" --target handoff-pins-x2 -o $(HANDOFF_PINS_x2)

# ROUTED DESIGN
# The extraction and the merged GDS come from later steps than the database. One older
# than the database belongs to an earlier layout, such as a revision whose layout was
# changed again before make ecoN-reports.
define require_routed
	@for file in $(1); do \
	  test -s $$file || { echo "handoff: $$file is missing, run the revision's layout and reports first"; exit 1; }; \
	done
endef

define require_after_db
	@for file in $(1); do \
	  test ! $$file -ot $(ROUTED_DB) || { echo "handoff: $$file is older than $(ROUTED_DB)"; exit 1; }; \
	done
endef

# An extraction from a sign-off run must be of this layout: the run's report lists the
# sums of the files that it read, and the routed DEF must be among them. The flow's own
# extraction must be newer than the database.
define require_current_spef
	@if [ -n "$(HANDOFF_PARASITICS)" ]; then \
	  report=$(HANDOFF_PARASITICS)/../report.json; \
	  test -s $$report || { echo "handoff: $$report is missing, run the revision's sign-off first"; exit 1; }; \
	  grep -q "$$(sha256sum $(PNR_DIR)/final.def | cut -d' ' -f1)" $$report || \
	    { echo "handoff: $(HANDOFF_PARASITICS) comes from a run of another layout than $(PNR_DIR)/final.def"; exit 1; }; \
	else \
	  test ! $(1) -ot $(ROUTED_DB) || { echo "handoff: $(1) is older than $(ROUTED_DB)"; exit 1; }; \
	fi
endef

# STAMPS
$(HANDOFF_WORK)/gds.sum: FORCE
	$(call require_routed,$(ROUTED_DB) $(PNR_DIR)/final.gds)
	$(call require_after_db,$(PNR_DIR)/final.gds)
	$(call write_stamp,$(PNR_DIR)/final.gds $(FLOW_DIR)/handoff_gds.py)

$(HANDOFF_WORK)/lef.sum: FORCE
	$(call require_routed,$(ROUTED_DB))
	$(call write_stamp,$(ROUTED_DB) $(FLOW_DIR)/handoff_lef.tcl)

$(HANDOFF_WORK)/netlist.sum: FORCE
	$(call require_routed,$(PNR_DIR)/final.v)
	$(call write_stamp,$(PNR_DIR)/final.v)

$(LIB_STAMPS): $(HANDOFF_WORK)/lib_%.sum: $(HANDOFF_WORK)/view_%.sdc FORCE
	$(call require_routed,$(ROUTED_DB) $(handoff_spef_$(call view_corner,$*)))
	$(call require_current_spef,$(handoff_spef_$(call view_corner,$*)))
	$(call write_stamp,$(ROUTED_DB) $(handoff_spef_$(call view_corner,$*)) $(handoff_libs_$(call view_corner,$*)) \
	  $(HANDOFF_WORK)/view_$*.sdc $(FLOW_DIR)/handoff.tcl)

$(SPEF_STAMPS): $(HANDOFF_WORK)/spef_%.sum: FORCE
	$(call require_routed,$(ROUTED_DB) $(handoff_spef_$*))
	$(call require_current_spef,$(handoff_spef_$*))
	$(call write_stamp,$(handoff_spef_$*))

$(SDC_STAMPS): $(HANDOFF_WORK)/sdc_%.sum: FORCE
	$(call require_routed,$(ROUTED_DB) $(handoff_spef_$(call view_corner,$*)) $(call handoff_mode_sdc,$(call view_mode,$*)))
	$(call require_current_spef,$(handoff_spef_$(call view_corner,$*)))
	$(call write_stamp,$(ROUTED_DB) $(handoff_spef_$(call view_corner,$*)) $(handoff_libs_$(call view_corner,$*)) \
	  $(call handoff_mode_sdc,$(call view_mode,$*)) $(FLOW_DIR)/handoff_sdc.tcl $(FLOW_DIR)/checks.tcl)

# TIMING VIEW CONSTRAINTS
# The stand-alone SDC of the mode and corner without set_driving_cell. The model would
# otherwise count the slow driver of the clock port into every arc at every corner.
$(VIEW_SDCS): $(HANDOFF_WORK)/view_%.sdc: $(HANDOFF_DIR)/$(TOP)_%.sdc
	@mkdir -p $(@D)
	! grep -n 'set_driving_cell.*\\$$' $<
	grep -v '^[[:space:]]*set_driving_cell' $< > $@.tmp
	! grep -n 'set_driving_cell' $@.tmp
	mv $@.tmp $@

# VIEWS
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_WORK)/gds.sum
	$(PYTHON) $(FLOW_DIR)/handoff_gds.py --gds $(PNR_DIR)/final.gds --top $(TOP) --out $@.tmp.gds
	mv $@.tmp.gds $@

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_WORK)/lef.sum
	DB=$(ROUTED_DB) OUT=$@.tmp $(PNR_RUN) -log $(HANDOFF_WORK)/lef.log $(FLOW_DIR)/handoff_lef.tcl
	mv $@.tmp $@

# Each mode and corner is written in a session of its own.
$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_WORK)/lib_%.sum
	DB=$(ROUTED_DB) LIB_FILES="$(handoff_libs_$(call view_corner,$*))" SPEF=$(handoff_spef_$(call view_corner,$*)) \
	  SDC_FILES=$(HANDOFF_WORK)/view_$*.sdc LIBRARY=$(TOP)_$* OUT=$@.tmp \
	  $(PNR_RUN) -log $(HANDOFF_WORK)/lib_$*.log $(FLOW_DIR)/handoff.tcl
	mv $@.tmp $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_WORK)/netlist.sum
	cp $(PNR_DIR)/final.v $@.tmp
	mv $@.tmp $@

$(HANDOFF_SPEFS): $(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_WORK)/spef_%.sum
	cp $(handoff_spef_$*) $@.tmp
	mv $@.tmp $@

# The port delays of the mode SDC become numbers for this layout and corner, in a
# session of its own with the corner's parasitics.
$(HANDOFF_SDCS): $(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_WORK)/sdc_%.sum
	DB=$(ROUTED_DB) LIB_FILES="$(handoff_libs_$(call view_corner,$*))" SPEF=$(handoff_spef_$(call view_corner,$*)) \
	  SDC=$(call handoff_mode_sdc,$(call view_mode,$*)) MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) \
	  LAYOUT="$(ROUTED_DB) (sha256 $$(sha256sum $(ROUTED_DB) | cut -c1-16))" COMMIT=$$(git rev-parse --short HEAD) \
	  OUT=$@.tmp $(PNR_RUN) -log $(HANDOFF_WORK)/sdc_$*.log $(FLOW_DIR)/handoff_sdc.tcl
	mv $@.tmp $@

# STAND-ALONE SDC AGAINST SIGN-OFF
# Each hand-off SDC is read in a fresh sta session with nothing but the hand-off netlist,
# the corner's Liberty and the hand-off SPEF, and its port slacks are compared with those
# of the revision's sign-off run. The tolerance covers the arrival at the reference
# register, which the router's timer puts 1.2 ps later than sta (base, ss_100C_1v60).
STA ?= sta
HANDOFF_TOLERANCE_PS := 3

check-handoff-sdc:
	$(MAKE) check-handoff-sdc-base
	$(MAKE) check-handoff-sdc-eco1
	$(MAKE) check-handoff-sdc-eco2
	$(MAKE) check-handoff-sdc-100
	$(MAKE) check-handoff-sdc-compact
	$(MAKE) check-handoff-sdc-compact-eco1
	$(MAKE) check-handoff-sdc-compact-eco2
	$(MAKE) check-handoff-sdc-lp
	$(MAKE) check-handoff-sdc-x2

check-handoff-sdc-base:
	$(MAKE) check-handoff-sdc-views PNR_DIR=$(BUILD)/pnr HANDOFF_DIR=$(HANDOFF_ROOT)/base \
	  HANDOFF_SDC_DIR=constraints HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF_base)

check-handoff-sdc-eco1 check-handoff-sdc-eco2: check-handoff-sdc-eco%:
	$(MAKE) check-handoff-sdc-views PNR_DIR=$(BUILD)/eco$*/pnr HANDOFF_DIR=$(HANDOFF_ROOT)/eco$* \
	  HANDOFF_SDC_DIR=$(HANDOFF_ROOT)/eco$*/work/sources/src/constraints HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF_eco$*)

check-handoff-sdc-100:
	$(MAKE) check-handoff-sdc-views GRADE=100 HANDOFF_DIR=$(HANDOFF_ROOT)/$(TOP)_100 \
	  HANDOFF_SDC_DIR=constraints HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF_100)

check-handoff-sdc-compact:
	$(MAKE) check-handoff-sdc-views GRADE=compact HANDOFF_DIR=$(HANDOFF_ROOT)/$(TOP)_compact \
	  HANDOFF_SDC_DIR=constraints HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF_compact)

check-handoff-sdc-lp:
	$(MAKE) check-handoff-sdc-views GRADE=lp HANDOFF_DIR=$(HANDOFF_ROOT)/$(TOP)_lp \
	  HANDOFF_SDC_DIR=constraints HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF_lp)

check-handoff-sdc-x2:
	$(MAKE) check-handoff-sdc-views GRADE=x2 HANDOFF_DIR=$(HANDOFF_ROOT)/$(TOP)_x2 \
	  HANDOFF_SDC_DIR=constraints HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF_x2)

check-handoff-sdc-compact-eco1 check-handoff-sdc-compact-eco2: check-handoff-sdc-compact-eco%:
	$(MAKE) check-handoff-sdc-views GRADE=compact PNR_DIR=$(BUILD)/compact-eco$*/pnr HANDOFF_DIR=$(HANDOFF_ROOT)/$(TOP)_compact-eco$* \
	  HANDOFF_SDC_DIR=$(HANDOFF_ROOT)/$(TOP)_compact-eco$*/work/sources/src/constraints \
	  HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF_compact-eco$*)

# The sign-off run must have timed this layout's DEF with the same mode SDCs.
check-handoff-sdc-views: $(SLACK_TABLES)
	$(PYTHON) $(FLOW_DIR)/handoff_sdc_check.py --revision $(notdir $(HANDOFF_DIR)) --signoff $(HANDOFF_SIGNOFF) \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) --inputs $(PNR_DIR)/final.def $(foreach mode,$(HANDOFF_MODES),$(call handoff_mode_sdc,$(mode))) \
	  $(foreach stem,$(VIEW_STEMS),--case $(call view_mode,$(stem)) $(call view_corner,$(stem)) $(HANDOFF_WORK)/slack_$(stem).tsv) \
	  --out $(HANDOFF_WORK)/slack.txt

$(SLACK_TABLES): $(HANDOFF_WORK)/slack_%.tsv: FORCE
	@for file in $(HANDOFF_DIR)/$(TOP)_$*.sdc $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_$(call view_corner,$*).spef; do \
	  test -s $$file || { echo "check-handoff-sdc: $$file is missing, run the hand-off first"; exit 1; }; \
	done
	rm -f $@
	TOP=$(TOP) LIB_FILES="$(handoff_libs_$(call view_corner,$*))" NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	  SPEF=$(HANDOFF_DIR)/$(TOP)_$(call view_corner,$*).spef SDC=$(HANDOFF_DIR)/$(TOP)_$*.sdc OUT=$@ \
	  $(STA) -no_init -no_splash -exit $(FLOW_DIR)/handoff_sdc_slack.tcl > $(HANDOFF_WORK)/slack_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/slack_$*.log; exit 1; }
