# HAND-OFF VIEWS
# Each revision's views are taken from its routed design as it stands in $(PNR_DIR) and go
# to a folder of their own under the same file names. No rule here names a target of the
# flow, because asking for one would check every stage behind it and can run the layout
# again. make finish gds (base) or make ecoN-layout ecoN-reports must have been run first.
HANDOFF_ROOT := $(BUILD)/handoff
HANDOFF_DIR ?= $(HANDOFF_ROOT)/base
HANDOFF_SDC_DIR ?= constraints
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_DIE := 4935.80 1245.76
HANDOFF_PINS := doc/integration_pins.rst
ROUTED_DB = $(PNR_DIR)/final.odb

handoff_libs_ss_100C_1v60 = $(LIB_FILES)
handoff_libs_tt_025C_1v80 = $(TYPICAL_LIB_FILES)
handoff_libs_ff_n40C_1v95 = $(FAST_LIB_FILES)
handoff_spef_ss_100C_1v60 = $(PNR_DIR)/final_slow.spef
handoff_spef_tt_025C_1v80 = $(PNR_DIR)/final_typical.spef
handoff_spef_ff_n40C_1v95 = $(PNR_DIR)/final_fast.spef

# A model's stem is MODE_CORNER, such as shift_ff_n40C_1v95.
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(patsubst $(call view_mode,$(1))_%,%,$(1))

VIEW_STEMS := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_LIBS := $(foreach stem,$(VIEW_STEMS),$(HANDOFF_DIR)/$(TOP)_$(stem).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBS) \
  $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
LIB_STAMPS := $(foreach stem,$(VIEW_STEMS),$(HANDOFF_WORK)/lib_$(stem).sum)
SPEF_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/spef_$(corner).sum)
SDC_STAMPS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_$(mode).sum)
VIEW_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/view_$(mode).sdc)

HANDOFF_CHECK = $(PYTHON) $(FLOW_DIR)/handoff_check.py --dir $(HANDOFF_DIR) --top $(TOP) --pins $(HANDOFF_PINS) \
  --die $(HANDOFF_DIE) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --slow ss_100C_1v60 --fast ff_n40C_1v95

.PHONY: handoff handoff-base handoff-eco1 handoff-eco2 handoff-views check-handoff handoff-pins

# REVISIONS
# One revision after another, since each model session takes $(THREADS) threads.
handoff:
	$(MAKE) handoff-base
	$(MAKE) handoff-eco1
	$(MAKE) handoff-eco2

handoff-base:
	$(MAKE) handoff-views PNR_DIR=$(BUILD)/pnr HANDOFF_DIR=$(HANDOFF_ROOT)/base HANDOFF_SDC_DIR=constraints

# The revision's mode SDCs come from a patched copy of its own in the hand-off folder.
# build/eco1/src and build/eco2/src are left alone, because the revisions' checks and
# sign-off runs start there.
handoff-eco1 handoff-eco2: handoff-eco%:
	$(call eco_source,handoff/eco$*/work/sources,$(ECO$*_PATCHES))
	$(MAKE) handoff-views PNR_DIR=$(BUILD)/eco$*/pnr HANDOFF_DIR=$(HANDOFF_ROOT)/eco$* \
	  HANDOFF_SDC_DIR=$(HANDOFF_ROOT)/eco$*/work/sources/src/constraints

handoff-views: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK)

check-handoff:
	$(HANDOFF_CHECK)

# PIN TABLE
# Written from the base revision's abstract. Every revision's abstract is checked
# against it, so that a revision cannot move a pin unseen.
handoff-pins: $(HANDOFF_ROOT)/base/$(TOP).lef $(FLOW_DIR)/handoff_pins.py
	$(PYTHON) $(FLOW_DIR)/handoff_pins.py --lef $< --top $(TOP) --die $(HANDOFF_DIE) -o $(HANDOFF_PINS)

# ROUTED DESIGN
# The extraction and the merged GDS come from later steps than the database. One older
# than the database belongs to an earlier layout, such as a revision whose layout was
# changed again before make ecoN-reports.
define require_routed
	@for file in $(1); do \
	  test -s $$file || { echo "handoff: $$file is missing, run make finish gds or make ecoN-layout ecoN-reports first"; exit 1; }; \
	done
endef

define require_after_db
	@for file in $(1); do \
	  test ! $$file -ot $(ROUTED_DB) || { echo "handoff: $$file is older than $(ROUTED_DB)"; exit 1; }; \
	done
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

$(LIB_STAMPS): $(HANDOFF_WORK)/lib_%.sum: $(VIEW_SDCS) FORCE
	$(call require_routed,$(ROUTED_DB) $(handoff_spef_$(call view_corner,$*)))
	$(call require_after_db,$(handoff_spef_$(call view_corner,$*)))
	$(call write_stamp,$(ROUTED_DB) $(handoff_spef_$(call view_corner,$*)) $(handoff_libs_$(call view_corner,$*)) \
	  $(HANDOFF_WORK)/view_$(call view_mode,$*).sdc $(FLOW_DIR)/handoff.tcl)

$(SPEF_STAMPS): $(HANDOFF_WORK)/spef_%.sum: FORCE
	$(call require_routed,$(ROUTED_DB) $(handoff_spef_$*))
	$(call require_after_db,$(handoff_spef_$*))
	$(call write_stamp,$(handoff_spef_$*))

$(SDC_STAMPS): $(HANDOFF_WORK)/sdc_%.sum: FORCE
	$(call write_stamp,$(HANDOFF_SDC_DIR)/$(TOP)_$*.sdc)

# TIMING VIEW CONSTRAINTS
# The mode's SDC without set_driving_cell. The model would otherwise count the slow
# driver of the clock port into every arc at every corner.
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
	  SDC_FILES=$(HANDOFF_WORK)/view_$(call view_mode,$*).sdc LIBRARY=$(TOP)_$* OUT=$@.tmp \
	  $(PNR_RUN) -log $(HANDOFF_WORK)/lib_$*.log $(FLOW_DIR)/handoff.tcl
	mv $@.tmp $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_WORK)/netlist.sum
	cp $(PNR_DIR)/final.v $@.tmp
	mv $@.tmp $@

$(HANDOFF_SPEFS): $(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_WORK)/spef_%.sum
	cp $(handoff_spef_$*) $@.tmp
	mv $@.tmp $@

$(HANDOFF_SDCS): $(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_WORK)/sdc_%.sum
	cp $(HANDOFF_SDC_DIR)/$(TOP)_$*.sdc $@.tmp
	mv $@.tmp $@
