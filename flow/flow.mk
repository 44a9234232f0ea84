# INPUTS
# The top Makefile and tools/tools.mk set most of these. The flow reads the platform's
# LEF views, which sign-off reads too.
PNR ?= $(error PNR is not set, tools/tools.mk names the place-and-route tool)
THREADS ?= 4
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
VIEWS_DIR ?= $(BUILD)/views
SRAM_LEF ?= $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_LIB ?= $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
LEF_FILES ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)
LIB_FILES ?= $(SC_LIB_SLOW) $(SRAM_LIB)

# The placed netlist, with its scan chains, is the one that equivalence proves.
EQUIV_NETLIST := $(PNR_DIR)/place.v

FLOW_ENV = LEF_FILES="$(LEF_FILES)" LIB_FILES="$(LIB_FILES)" NETLIST="$(NETLIST)" \
  SDC_FILES="$(SDC_FILES)" PLATFORM_DIR="$(PLATFORM_DIR)" RESULTS="$(PNR_DIR)"
PNR_RUN = $(PNR) -no_init

FLOORPLAN_INPUTS = $(addprefix $(FLOW_DIR)/,settings.tcl setup.tcl checks.tcl floorplan.tcl power.tcl pins.tcl scan_replace.tcl) \
  $(NETLIST) $(SDC_FILES) $(LEF_FILES) $(LIB_FILES)
PLACE_INPUTS = $(PNR_DIR)/floorplan.sum $(addprefix $(FLOW_DIR)/,place.tcl scan_stitch.tcl reports.tcl)
PICTURE_INPUTS = $(PNR_DIR)/place.sum $(FLOW_DIR)/picture.tcl

.PHONY: floorplan place picture check-floorplan FORCE

floorplan: $(PNR_DIR)/floorplan.odb
place: $(PNR_DIR)/place.odb
picture: $(PNR_DIR)/place.png

check-floorplan: $(PNR_DIR)/place.odb
	$(PYTHON) checks/floorplan.py --def $(PNR_DIR)/place.def --settings $(FLOW_DIR)/settings.tcl \
	  --lef $(LEF_FILES)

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
