TOP := fordyce_ec
BUILD ?= build
THREADS ?= 8
FILE_LIST ?= rtl/files.f
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
KIT_DIR := $(BUILD)/kit

TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
MACRO_LEFS := $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef)
MACRO_LIBS := $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram)_TT_1p8V_25C.lib)

DONT_USE_CELLS := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* \
                  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf* \
                  sky130_fd_sc_hd__dlxtn_* sky130_fd_sc_hd__dlxbn_* sky130_fd_sc_hd__dlxtp_*

export TOP THREADS FILE_LIST PLATFORM_DIR TECH_LEF CELL_LEF SLOW_LIB FAST_LIB MACRO_LEFS MACRO_LIBS DONT_USE_CELLS

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
EQUIV_DIR := $(BUILD)/equiv
NETLIST := $(SYNTH_DIR)/$(TOP).v
RTL_FILES = $(shell cat $(FILE_LIST))
FLOW_SDC := constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

export SYNTH_DIR NETLIST
export FLOW_SDC := $(FLOW_SDC)
export SYNTH_SDC := $(FLOW_SDC)

include tools/tools.mk

.PHONY: all synth floorplan place ci-flow check-floorplan check-floorplan-bad check-power-sources equiv kit clean FORCE
all: place

# Stage stamps change date only when the content of the stage's inputs changes,
# so a stage is redone on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# RUN-TIME COPIES OF THE SRAM VIEWS
# The Liberty copy drops the 0.04 ns slew limit of the address and mask pins, which no cell can drive,
# and the LEF copy gives every input pin a gate area, which the kit's LEF lacks, for antenna repair.
kit: $(MACRO_LEFS) $(MACRO_LIBS)

$(KIT_DIR)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(KIT_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha256: $(FILE_LIST) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(MACRO_LIBS) $(MACRO_LEFS) FORCE
	$(call stamp,$(DONT_USE_CELLS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

synth: $(NETLIST)

# FLOORPLAN, POWER GRID AND SCAN FLOPS
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/config.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl

$(FLOORPLAN_DIR)/inputs.sha256: $(NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS) $(MACRO_LEFS) $(MACRO_LIBS) FORCE
	$(call stamp,)

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/inputs.sha256
	STAGE_DIR=$(FLOORPLAN_DIR) $(PNR) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	    || { tail -30 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb

# PLACEMENT
$(PLACE_DIR)/global.sha256: $(FLOORPLAN_DIR)/$(TOP).odb $(SDC_FILES) $(MACRO_LIBS) flow/setup.tcl flow/config.tcl flow/global_place.tcl flow/scan.tcl FORCE
	$(call stamp,)

$(PLACE_DIR)/global.odb: $(PLACE_DIR)/global.sha256
	DB_IN=$(FLOORPLAN_DIR)/$(TOP).odb STAGE_DIR=$(PLACE_DIR) $(PNR) flow/global_place.tcl > $(PLACE_DIR)/global_place.log 2>&1 \
	    || { tail -30 $(PLACE_DIR)/global_place.log; exit 1; }

$(PLACE_DIR)/detailed.sha256: $(PLACE_DIR)/global.odb $(SDC_FILES) $(MACRO_LIBS) flow/setup.tcl flow/config.tcl flow/detailed_place.tcl FORCE
	$(call stamp,)

$(PLACE_DIR)/detailed.odb: $(PLACE_DIR)/detailed.sha256
	DB_IN=$(PLACE_DIR)/global.odb STAGE_DIR=$(PLACE_DIR) $(PNR) flow/detailed_place.tcl > $(PLACE_DIR)/detailed_place.log 2>&1 \
	    || { tail -30 $(PLACE_DIR)/detailed_place.log; exit 1; }

place: $(PLACE_DIR)/detailed.odb

# CHECKS
# The floorplan check reads the legalized placement, since global placement still lets cells overlap halos.
check-floorplan: $(PLACE_DIR)/detailed.odb
	DEF_FILE=$(PLACE_DIR)/detailed.def $(PNR) scripts/check_floorplan.tcl > $(PLACE_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|FLOORPLAN)" $(PLACE_DIR)/check_floorplan.log; exit $$status

# A copy of the placement with a macro pushed against the core edge, a mirrored row and a pin
# on the wrong edge must fail the check for exactly those faults.
check-floorplan-bad: $(PLACE_DIR)/detailed.odb
	DB_IN=$(PLACE_DIR)/detailed.odb DEF_FILE=$(PLACE_DIR)/floorplan_bad.def $(PNR) tests/cases/floorplan_bad.tcl \
	    > $(PLACE_DIR)/floorplan_bad.log 2>&1
	! DEF_FILE=$(PLACE_DIR)/floorplan_bad.def $(PNR) scripts/check_floorplan.tcl > $(PLACE_DIR)/check_floorplan_bad.log 2>&1
	grep -q "^FAIL edge .* N pins" $(PLACE_DIR)/check_floorplan_bad.log
	grep -q "^FAIL orientation" $(PLACE_DIR)/check_floorplan_bad.log
	grep -q "^FAIL pins .*afe_" $(PLACE_DIR)/check_floorplan_bad.log
	@echo "floorplan check fails on the bad case as expected"

# Synthesis, floorplan and placement, failing on an unconstrained endpoint, an SDC name that matches
# nothing, an illegal macro or an open supply, then the floorplan check and its bad case.
ci-flow: $(PLACE_DIR)/global.odb check-floorplan check-floorplan-bad check-power-sources
	grep -q "^FLOW CHECK PASS" $(PLACE_DIR)/global_place.log
	! grep -E "STA-[0-9]+\] .* not found" $(FLOORPLAN_DIR)/floorplan.log $(PLACE_DIR)/global_place.log

# IR-drop feed points at both ends of every met5 strap, as the signoff configuration must list them.
$(FLOORPLAN_DIR)/power_sources.toml: $(FLOORPLAN_DIR)/$(TOP).odb scripts/power_sources.tcl
	DEF_FILE=$(FLOORPLAN_DIR)/$(TOP).def SOURCES_OUT=$@ $(PNR) scripts/power_sources.tcl > $(FLOORPLAN_DIR)/power_sources.log 2>&1

check-power-sources: $(FLOORPLAN_DIR)/power_sources.toml
	sed -n '/^\[power\]/,$$p' signoff/$(TOP).toml | diff -q - $< > /dev/null \
	    || { echo "signoff/$(TOP).toml lists other power sources than $<"; exit 1; }

equiv: $(PLACE_DIR)/global.odb
	$(call run_equivalence,$(PLACE_DIR)/global.odb)

clean:
	rm -rf $(BUILD)/kit $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(EQUIV_DIR)
