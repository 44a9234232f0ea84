# HAND-OFF VIEWS
# The views are taken from the routed design as it stands in $(PNR_DIR). No rule here
# names a target of the flow, because asking for one would check every stage behind it
# and can run the layout again. make finish gds must have been run first.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_DIE := 4935.80 1245.76               # die width and height, um
ROUTED_DB = $(PNR_DIR)/final.odb

handoff_libs_ss_100C_1v60 = $(LIB_FILES)
handoff_libs_tt_025C_1v80 = $(TYPICAL_LIB_FILES)
handoff_libs_ff_n40C_1v95 = $(FAST_LIB_FILES)
handoff_spef_ss_100C_1v60 = $(PNR_DIR)/final_slow.spef
handoff_spef_tt_025C_1v80 = $(PNR_DIR)/final_typical.spef
handoff_spef_ff_n40C_1v95 = $(PNR_DIR)/final_fast.spef

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_SDCS := $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBS) \
  $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
LIB_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/lib_$(corner).sum)
SPEF_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/spef_$(corner).sum)

.PHONY: handoff check-handoff
HANDOFF_CHECK = $(PYTHON) $(FLOW_DIR)/handoff_check.py --dir $(HANDOFF_DIR) --top $(TOP) --doc doc/integration.rst \
  --die $(HANDOFF_DIE) --corners $(HANDOFF_CORNERS) --slow ss_100C_1v60 --fast ff_n40C_1v95

handoff: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK)

check-handoff:
	$(HANDOFF_CHECK)

# ROUTED DESIGN
define require_routed
	@for file in $(1); do \
	  test -s $$file || { echo "handoff: $$file is missing, run make finish gds first"; exit 1; }; \
	done
endef

# STAMPS
$(HANDOFF_WORK)/gds.sum: FORCE
	$(call require_routed,$(PNR_DIR)/final.gds)
	$(call write_stamp,$(PNR_DIR)/final.gds $(FLOW_DIR)/handoff_gds.py)

$(HANDOFF_WORK)/lef.sum: FORCE
	$(call require_routed,$(ROUTED_DB))
	$(call write_stamp,$(ROUTED_DB) $(FLOW_DIR)/handoff_lef.tcl)

$(HANDOFF_WORK)/netlist.sum: FORCE
	$(call require_routed,$(PNR_DIR)/final.v)
	$(call write_stamp,$(PNR_DIR)/final.v)

$(LIB_STAMPS): $(HANDOFF_WORK)/lib_%.sum: $(HANDOFF_WORK)/view.sdc FORCE
	$(call require_routed,$(ROUTED_DB) $(handoff_spef_$*))
	$(call write_stamp,$(ROUTED_DB) $(handoff_spef_$*) $(handoff_libs_$*) $(HANDOFF_WORK)/view.sdc $(FLOW_DIR)/handoff.tcl)

$(SPEF_STAMPS): $(HANDOFF_WORK)/spef_%.sum: FORCE
	$(call require_routed,$(handoff_spef_$*))
	$(call write_stamp,$(handoff_spef_$*))

# TIMING VIEW CONSTRAINTS
# The functional SDC without set_driving_cell. The model would otherwise count the slow
# driver of the clock port into every arc at every corner.
$(HANDOFF_WORK)/view.sdc: $(SDC_FUNC)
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

# Each corner's view is written in a session of its own.
$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_WORK)/lib_%.sum
	DB=$(ROUTED_DB) LIB_FILES="$(handoff_libs_$*)" SDC_FILES=$(HANDOFF_WORK)/view.sdc SPEF=$(handoff_spef_$*) \
	  CORNER=$* OUT=$@.tmp $(PNR_RUN) -log $(HANDOFF_WORK)/lib_$*.log $(FLOW_DIR)/handoff.tcl
	mv $@.tmp $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_WORK)/netlist.sum
	cp $(PNR_DIR)/final.v $@.tmp
	mv $@.tmp $@

$(HANDOFF_SPEFS): $(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_WORK)/spef_%.sum
	cp $(handoff_spef_$*) $@.tmp
	mv $@.tmp $@

$(HANDOFF_SDCS): $(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
