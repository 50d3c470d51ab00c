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

export PDK_ROOT TOP THREADS FILE_LIST PLATFORM_DIR TECH_LEF CELL_LEF SLOW_LIB FAST_LIB MACRO_LEFS MACRO_LIBS DONT_USE_CELLS

# A derivative runs the layout stages with its own netlist, settings and folder (COMPACT_VARS below).
LAYOUT_BUILD ?= $(BUILD)
SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(LAYOUT_BUILD)/floorplan
PLACE_DIR := $(LAYOUT_BUILD)/place
CTS_DIR := $(LAYOUT_BUILD)/cts
ROUTE_DIR := $(LAYOUT_BUILD)/route
REPAIR_DIR := $(LAYOUT_BUILD)/repair
FINAL_DIR := $(LAYOUT_BUILD)/final
VIEWS_DIR := $(BUILD)/views
EQUIV_DIR := $(LAYOUT_BUILD)/equiv
NETLIST := $(SYNTH_DIR)/$(TOP).v
LAYOUT_NETLIST ?= $(NETLIST)
LAYOUT_SETTINGS ?=
SETTINGS_FILES ?=
ifneq ($(LAYOUT_SETTINGS),)
export LAYOUT_SETTINGS
endif
RTL_FILES = $(shell cat $(FILE_LIST))
EQUIV_RTL_FILES ?= $(RTL_FILES)
EQUIV_HINTS ?= $(SYNTH_DIR)/hints
FLOW_SDC := constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# Views, tables, the picture and the layout checks read the layout in LAYOUT_DIR, release 1.0's final
# layout unless release 1.1's settings (ECO_VARS) name the ECO layout.
LAYOUT_DIR ?= $(FINAL_DIR)

export SYNTH_DIR NETLIST
export FLOW_SDC := $(FLOW_SDC)
export SYNTH_SDC := $(FLOW_SDC)

include tools/tools.mk
include tools/verif.mk

PHONY_1V2 := signoff-checks signoff-runs release-1.0-checks check-signoff-summary-bad pins-1.3 power-breakdown-1.3 v1.3-sources v1.3-synth v1.3-ci-flow release-1.3 views-1.3 v1.3-checks check-floorplan-final equiv-1.3-rtl equiv-1.3-rtl-bad \
             equiv-1.3-rtl-bad-proof v1.2.1-sources v1.2.1-synth release-1.2.1 equiv-1.2.1-synth equiv-1.2.1-final views-1.2.1 v1.2.1-checks \
             check-masks-bad check-clock-nets check-changed-nets check-floorplan-1v2-1 check-patch-logic layout-guard v1.2-sources v1.2-synth release-1.2 views-1.2 views-release-1.1 spare-list v1.2-checks check-build-guard \
             doc-tables-1v2 check-floorplan-bad-1v2 check-metal-rev equiv-synth equiv-final v1.2-ci-flow
.PHONY: $(PHONY_1V2) all ci compact compact-checks views-compact doc-tables-compact check-floorplan-compact-bad synth floorplan place cts route repair eco eco-synth eco-sources eco-checks frozen-table views-layout views-release-1.0 final gds picture views check-views check-views-bad doc-tables signoff clock-report ci-flow check-floorplan check-floorplan-bad check-power-sources check-exceptions check-exceptions-bad equiv kit clean FORCE \
        power-breakdown-1.2 check-power-breakdown-bad
all: views views-compact picture

# Stage stamps change date only when the content of the stage's inputs changes,
# so a stage is redone on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE layout-guard,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Each layout folder records the netlist and settings that its floorplan was built from, by name and
# content, and every later stage stops on a call that names others, so that no folder mixes two builds.
define guard
	@mkdir -p $(LAYOUT_BUILD)
	@python3 scripts/build_guard.py $(LAYOUT_BUILD)/built_from.txt $(1) --netlist $(LAYOUT_NETLIST) \
	    --settings "$(LAYOUT_SETTINGS)" --files "$(SETTINGS_FILES)"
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
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/config.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl \
                     $(SETTINGS_FILES)

# The names are checked first of all, ahead of the netlist's own rule.
layout-guard:
	$(call guard,names)

$(FLOORPLAN_DIR)/inputs.sha256: layout-guard $(LAYOUT_NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS) $(MACRO_LEFS) $(MACRO_LIBS) FORCE
	$(call guard,floorplan)
	$(call stamp,)

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/inputs.sha256
	NETLIST=$(LAYOUT_NETLIST) STAGE_DIR=$(FLOORPLAN_DIR) $(PNR) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	    || { tail -30 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb

# PLACEMENT
$(PLACE_DIR)/global.sha256: $(FLOORPLAN_DIR)/$(TOP).odb $(SDC_FILES) $(MACRO_LIBS) flow/setup.tcl flow/config.tcl flow/global_place.tcl flow/scan.tcl \
                            flow/spares.tcl flow/clock_trunk.tcl $(SETTINGS_FILES) FORCE
	$(call guard,global_place)
	$(call stamp,)

$(PLACE_DIR)/global.odb: $(PLACE_DIR)/global.sha256
	DB_IN=$(FLOORPLAN_DIR)/$(TOP).odb STAGE_DIR=$(PLACE_DIR) $(PNR) flow/global_place.tcl > $(PLACE_DIR)/global_place.log 2>&1 \
	    || { tail -30 $(PLACE_DIR)/global_place.log; exit 1; }

$(PLACE_DIR)/detailed.sha256: $(PLACE_DIR)/global.odb $(SDC_FILES) $(MACRO_LIBS) flow/setup.tcl flow/config.tcl flow/detailed_place.tcl \
                              $(SETTINGS_FILES) FORCE
	$(call guard,detailed_place)
	$(call stamp,)

$(PLACE_DIR)/detailed.odb: $(PLACE_DIR)/detailed.sha256
	DB_IN=$(PLACE_DIR)/global.odb STAGE_DIR=$(PLACE_DIR) $(PNR) flow/detailed_place.tcl > $(PLACE_DIR)/detailed_place.log 2>&1 \
	    || { tail -30 $(PLACE_DIR)/detailed_place.log; exit 1; }

place: $(PLACE_DIR)/detailed.odb

# CLOCK TREE
LAYOUT_SCRIPTS := flow/corners.tcl flow/config.tcl flow/clock_trunk.tcl $(SETTINGS_FILES)

$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/detailed.odb $(SDC_FILES) $(MACRO_LIBS) $(LAYOUT_SCRIPTS) flow/cts.tcl FORCE
	$(call guard,cts)
	$(call stamp,)

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha256
	DB_IN=$(PLACE_DIR)/detailed.odb STAGE_DIR=$(CTS_DIR) $(PNR) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 \
	    || { tail -30 $(CTS_DIR)/cts.log; exit 1; }

cts: $(CTS_DIR)/cts.odb

# ROUTING
$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/cts.odb $(SDC_FILES) $(MACRO_LIBS) $(LAYOUT_SCRIPTS) flow/route.tcl FORCE
	$(call guard,route)
	$(call stamp,)

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha256
	DB_IN=$(CTS_DIR)/cts.odb STAGE_DIR=$(ROUTE_DIR) $(PNR) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 \
	    || { tail -30 $(ROUTE_DIR)/route.log; exit 1; }

route: $(ROUTE_DIR)/route.odb

# REPAIR ON THE ROUTED DATABASE
# The last setup, hold and slew misses of both modes are repaired on extracted wires and routed again.
$(REPAIR_DIR)/inputs.sha256: $(ROUTE_DIR)/route.odb $(SDC_FILES) $(MACRO_LIBS) $(LAYOUT_SCRIPTS) flow/eco.tcl \
                          flow/antenna_check.tcl flow/antenna_reroute.tcl FORCE
	$(call guard,repair)
	$(call stamp,)

# The open router's antenna check, which the sign-off runs, then lists the nets that break a rule in
# its reading, and these are routed again below met4 and checked once more.
OPENROAD ?= openroad
antenna_check = DEF_IN=$(2)/eco.def REPORT=$(2)/antenna_$(1).rpt NETS_OUT=$(2)/antenna_$(1).txt \
	$(OPENROAD) -exit -no_splash flow/antenna_check.tcl > $(2)/antenna_$(1).log 2>&1 \
	|| { tail -10 $(2)/antenna_$(1).log; exit 1; }; grep "^ANTENNA" $(2)/antenna_$(1).log

define antenna_repair
	$(call antenna_check,before,$(1))
	if [ -s $(1)/antenna_before.txt ]; then \
	    DB_IN=$(1)/eco.odb STAGE_DIR=$(1) NETS_IN=$(1)/antenna_before.txt \
	        $(PNR) flow/antenna_reroute.tcl > $(1)/antenna_reroute.log 2>&1 \
	        || { tail -30 $(1)/antenna_reroute.log; exit 1; }; \
	fi
	$(call antenna_check,after,$(1))
	test ! -s $(1)/antenna_after.txt
endef

$(REPAIR_DIR)/eco.odb: $(REPAIR_DIR)/inputs.sha256
	DB_IN=$(ROUTE_DIR)/route.odb STAGE_DIR=$(REPAIR_DIR) $(PNR) flow/eco.tcl > $(REPAIR_DIR)/eco.log 2>&1 \
	    || { tail -30 $(REPAIR_DIR)/eco.log; exit 1; }
	$(call antenna_repair,$(REPAIR_DIR))

repair: $(REPAIR_DIR)/eco.odb

# FILL, NETLIST AND PARASITICS
$(FINAL_DIR)/inputs.sha256: $(REPAIR_DIR)/eco.odb $(SDC_FILES) $(MACRO_LIBS) $(LAYOUT_SCRIPTS) flow/final.tcl FORCE
	$(call guard,final)
	$(call stamp,)

$(FINAL_DIR)/$(TOP).odb: $(FINAL_DIR)/inputs.sha256
	DB_IN=$(REPAIR_DIR)/eco.odb STAGE_DIR=$(FINAL_DIR) $(PNR) flow/final.tcl > $(FINAL_DIR)/final.log 2>&1 \
	    || { tail -30 $(FINAL_DIR)/final.log; exit 1; }

final: $(FINAL_DIR)/$(TOP).odb

# STREAM OUT AND PICTURE
PYTHON_EXE ?= python3
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).odb scripts/def_to_gds.py
	CELL_GDS="$(CELL_GDS)" MACRO_GDS="$(MACRO_GDS)" $(PYTHON_EXE) scripts/def_to_gds.py $(TOP) $(FINAL_DIR)/$(TOP).def $@ \
	    > $(FINAL_DIR)/gds.log 2>&1 || { tail -5 $(FINAL_DIR)/gds.log; exit 1; }

gds: $(FINAL_DIR)/$(TOP).gds

# FUNCTIONAL ECO, RELEASE 1.1
# Release 1.0's RTL and layout scripts stay as they are. The patches in eco/ are applied to a copy of the
# RTL and bench, the copy is synthesized, and the registers that it adds or changes are built into the
# released final layout with their fan-in cones, placed, stitched, repaired and routed again.
ECO_DIR := $(BUILD)/v1.1
ECO_SRC_DIR := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
SOURCE_FILES = $(RTL_FILES) $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

$(ECO_SRC_DIR)/inputs.sha256: design.json $(FILE_LIST) $(SOURCE_FILES) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_SRC_DIR))

$(ECO_SRC_DIR)/design.json: $(ECO_SRC_DIR)/inputs.sha256
	rm -rf $(ECO_SRC_DIR)/rtl $(ECO_SRC_DIR)/tb $(ECO_SRC_DIR)/model
	cp -r rtl tb model $(ECO_SRC_DIR)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed 's#^rtl/#$(ECO_SRC_DIR)/rtl/#' rtl/files.f > $(ECO_SRC_DIR)/files.f
	sed -E 's#"(rtl|tb|model)/#"$(ECO_SRC_DIR)/\1/#' design.json > $@

eco-sources: $(ECO_SRC_DIR)/design.json

ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC_DIR)/rtl/%,$(RTL_FILES))

$(ECO_SRC_DIR)/files.f $(ECO_RTL_FILES): $(ECO_SRC_DIR)/design.json ;

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC_DIR)/files.f $(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(MACRO_LIBS) \
                                $(MACRO_LEFS) FORCE
	$(call stamp,$(DONT_USE_CELLS))

$(ECO_NETLIST): private SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_NETLIST): private FILE_LIST = $(ECO_SRC_DIR)/files.f
$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

eco-synth: $(ECO_NETLIST)

# Registers added and changed, with the cones to copy, from the released and the changed netlist
ECO_LIBS := $(SLOW_LIB) $(MACRO_LIBS)

$(ECO_LAYOUT_DIR)/cones.tcl: $(NETLIST) $(ECO_NETLIST) scripts/eco_cones.py scripts/netlist.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --released $(NETLIST) --changed $(ECO_NETLIST) $(foreach lib,$(ECO_LIBS),--lib $(lib)) \
	    --tcl $@ --report $(ECO_LAYOUT_DIR)/cones.txt

$(ECO_LAYOUT_DIR)/inputs.sha256: $(FINAL_DIR)/$(TOP).odb $(ECO_LAYOUT_DIR)/cones.tcl $(PLACE_DIR)/scan_chains.txt $(SDC_FILES) \
                                 $(MACRO_LIBS) $(LAYOUT_SCRIPTS) flow/scan.tcl flow/functional_eco.tcl \
                                 flow/antenna_check.tcl flow/antenna_reroute.tcl FORCE
	$(call stamp,)

$(ECO_LAYOUT_DIR)/eco.odb: $(ECO_LAYOUT_DIR)/inputs.sha256
	DB_IN=$(FINAL_DIR)/$(TOP).odb STAGE_DIR=$(ECO_LAYOUT_DIR) ECO_CONES=$(ECO_LAYOUT_DIR)/cones.tcl \
	    SCAN_CHAINS=$(PLACE_DIR)/scan_chains.txt $(PNR) flow/functional_eco.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 \
	    || { tail -30 $(ECO_LAYOUT_DIR)/eco.log; exit 1; }
	grep "^ECO" $(ECO_LAYOUT_DIR)/eco.log
	$(call antenna_repair,$(ECO_LAYOUT_DIR))
	python3 scripts/frozen_table.py $(ECO_LAYOUT_DIR)/changes.txt --start $(FINAL_DIR)/$(TOP).def -o $(ECO_LAYOUT_DIR)/frozen.toml
	cmp -s $(ECO_LAYOUT_DIR)/frozen.toml signoff/$(TOP)_1v1.frozen.toml \
	    || echo "NOTE: the ECO changed other cells than signoff/$(TOP)_1v1.frozen.toml lists; make frozen-table renews it"

# The frozen table of the ECO configuration, renewed from the stage's record after a change to the ECO
frozen-table: $(ECO_LAYOUT_DIR)/eco.odb
	cp $(ECO_LAYOUT_DIR)/frozen.toml signoff/$(TOP)_1v1.frozen.toml

$(ECO_FINAL_DIR)/inputs.sha256: $(ECO_LAYOUT_DIR)/eco.odb $(SDC_FILES) $(MACRO_LIBS) $(LAYOUT_SCRIPTS) flow/final.tcl FORCE
	$(call stamp,)

$(ECO_FINAL_DIR)/$(TOP).odb: $(ECO_FINAL_DIR)/inputs.sha256
	DB_IN=$(ECO_LAYOUT_DIR)/eco.odb STAGE_DIR=$(ECO_FINAL_DIR) $(PNR) flow/final.tcl > $(ECO_FINAL_DIR)/final.log 2>&1 \
	    || { tail -30 $(ECO_FINAL_DIR)/final.log; exit 1; }

$(ECO_FINAL_DIR)/$(TOP).gds: $(ECO_FINAL_DIR)/$(TOP).odb scripts/def_to_gds.py
	CELL_GDS="$(CELL_GDS)" MACRO_GDS="$(MACRO_GDS)" $(PYTHON_EXE) scripts/def_to_gds.py $(TOP) $(ECO_FINAL_DIR)/$(TOP).def $@ \
	    > $(ECO_FINAL_DIR)/gds.log 2>&1 || { tail -5 $(ECO_FINAL_DIR)/gds.log; exit 1; }

eco: $(ECO_FINAL_DIR)/$(TOP).gds

# COMPACT DERIVATIVE
# Release 1.1's netlist in the compact outline (doc/compact.rst). A second make runs
# the layout stages of release 1.0 with the derivative's folder and settings, and its views, tables and
# checks the same way, with the tighter clock bounds of the derivative.
COMPACT_DIR := $(BUILD)/compact
COMPACT_LAYOUT_RUN ?= R21
COMPACT_VARS = LAYOUT_BUILD=$(COMPACT_DIR) LAYOUT_NETLIST=$(ECO_NETLIST) LAYOUT_SETTINGS=flow/compact/settings.tcl \
               SETTINGS_FILES="flow/compact/settings.tcl flow/compact/arrangement.tcl" VIEWS_DIR=$(COMPACT_DIR)/views \
               VERIF_DIR=$(COMPACT_DIR)/verif EXCEPTIONS_DIR=$(COMPACT_DIR)/exceptions LAYOUT_RUN=$(COMPACT_LAYOUT_RUN) \
               X_RTL_FILES="$(ECO_RTL_FILES)" VERIF_NETLIST=$(COMPACT_DIR)/final/$(TOP).v \
               EQUIV_RTL_FILES="$(ECO_RTL_FILES)" EQUIV_HINTS=$(ECO_SYNTH_DIR)/hints \
               CLOCK_MAX_SKEW=0.55 CLOCK_MAX_LATENCY=3.25 POWER_TOML=signoff/$(TOP)_compact.power.toml

compact: eco-synth
	$(MAKE) --no-print-directory $(COMPACT_VARS) gds

compact-%: eco-synth
	$(MAKE) --no-print-directory $(COMPACT_VARS) $*

views-compact: compact
	$(MAKE) --no-print-directory $(COMPACT_VARS) views-layout

# The root-gate check traces the clocks of the placed scan netlist, before the tree.
COMPACT_CHECKS := clock-report check-floorplan check-floorplan-bad check-views check-views-bad check-exceptions \
                  check-exceptions-bad check-x check-latency check-scan-final check-scan-final-bad
compact-checks: views-compact
	status=0; \
	for check in $(COMPACT_CHECKS); do $(MAKE) --no-print-directory $(COMPACT_VARS) $$check || status=1; done; \
	$(MAKE) --no-print-directory $(COMPACT_VARS) VERIF_NETLIST=$(ECO_NETLIST) check-gate-enable || status=1; \
	$(MAKE) --no-print-directory check-floorplan-compact-bad || status=1; \
	exit $$status

# Release 1.0's placement, with its 48% outline and unmirrored T and transmit pair, must fail the
# floorplan check under the derivative's settings.
check-floorplan-compact-bad: $(PLACE_DIR)/detailed.odb
	! LAYOUT_SETTINGS=flow/compact/settings.tcl DEF_FILE=$(PLACE_DIR)/detailed.def $(PNR) scripts/check_floorplan.tcl \
	    > $(PLACE_DIR)/check_floorplan_compact.log 2>&1
	grep -E "^FAIL (utilization|orientation)" $(PLACE_DIR)/check_floorplan_compact.log
	grep -q "^FAIL utilization" $(PLACE_DIR)/check_floorplan_compact.log
	@echo "floorplan check fails on release 1.0's outline under the derivative's settings, as expected"

# RELEASE 1.2
# Release 1.1's function with the metal revision field, laid out again in the main outline with spare
# cells, buses in bit order and the clock trees of doc/release_1v2.rst. Its sources are release 1.1's
# copy with the patches in release_1v2/ applied on top, and a second make runs the layout stages of
# release 1.0 in its own folder with its netlist and settings.
V12_DIR := $(BUILD)/v1.2
V12_SRC_DIR := $(V12_DIR)/src
V12_SYNTH_DIR := $(V12_DIR)/synth
V12_PATCHES := $(sort $(wildcard release_1v2/*.patch))
V12_NETLIST := $(V12_SYNTH_DIR)/$(TOP).v
V12_LAYOUT_RUN ?= R28
V12_NEW_FILES = $(shell sed -n 's|^+++ b/\(rtl/[a-z_0-9]*\.sv\).*|\1|p' $(V12_PATCHES))
V12_RTL_FILES = $(patsubst rtl/%,$(V12_SRC_DIR)/rtl/%,$(sort $(RTL_FILES) $(V12_NEW_FILES)))

$(V12_SRC_DIR)/inputs.sha256: design.json $(FILE_LIST) $(SOURCE_FILES) $(ECO_PATCHES) $(V12_PATCHES) FORCE
	$(call stamp,$(V12_SRC_DIR))

$(V12_SRC_DIR)/design.json: $(V12_SRC_DIR)/inputs.sha256
	rm -rf $(V12_SRC_DIR)/rtl $(V12_SRC_DIR)/tb $(V12_SRC_DIR)/model
	cp -r rtl tb model $(V12_SRC_DIR)/
	cp design.json $@
	for patch in $(ECO_PATCHES) $(V12_PATCHES); do \
	    patch -d $(V12_SRC_DIR) -p1 --no-backup-if-mismatch < $$patch || { rm -f $@; exit 1; }; \
	done
	sed 's#^rtl/#$(V12_SRC_DIR)/rtl/#' $(V12_SRC_DIR)/rtl/files.f > $(V12_SRC_DIR)/files.f
	sed -i -E 's#"(rtl|tb|model)/#"$(V12_SRC_DIR)/\1/#' $@

v1.2-sources: $(V12_SRC_DIR)/design.json

$(V12_SRC_DIR)/files.f $(V12_RTL_FILES): $(V12_SRC_DIR)/design.json ;

$(V12_SYNTH_DIR)/inputs.sha256: $(V12_SRC_DIR)/files.f $(V12_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(MACRO_LIBS) \
                                $(MACRO_LEFS) FORCE
	$(call stamp,$(DONT_USE_CELLS))

$(V12_NETLIST): private SYNTH_DIR = $(V12_SYNTH_DIR)
$(V12_NETLIST): private FILE_LIST = $(V12_SRC_DIR)/files.f
$(V12_NETLIST): $(V12_SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

v1.2-synth: $(V12_NETLIST)

V12_SETTINGS := flow/release_1v2/settings.tcl
V12_VARS = LAYOUT_BUILD=$(V12_DIR) LAYOUT_NETLIST=$(V12_NETLIST) LAYOUT_SETTINGS=$(V12_SETTINGS) \
           SETTINGS_FILES="$(V12_SETTINGS)" VIEWS_DIR=$(V12_DIR)/views VERIF_DIR=$(V12_DIR)/verif \
           EXCEPTIONS_DIR=$(V12_DIR)/exceptions LAYOUT_RUN=$(V12_LAYOUT_RUN) X_RTL_FILES="$(V12_RTL_FILES)" \
           VERIF_NETLIST=$(V12_DIR)/final/$(TOP).v EQUIV_RTL_FILES="$(ECO_RTL_FILES)" EQUIV_HINTS=$(V12_SYNTH_DIR)/hints \
           CLOCK_MAX_SKEW=0.55 CLOCK_MAX_LATENCY=3.40 BENCH_FILES="$(V12_BENCH_FILES)" \
           PIN_TABLE=doc/release_1v2_pins.rst CLOCK_TABLE=doc/release_1v2_clocks.rst
V12_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(V12_SRC_DIR)/design.json'))['bench']['files']))")

release-1.2: v1.2-synth eco-synth
	$(MAKE) --no-print-directory $(V12_VARS) gds

v1.2-%: v1.2-synth eco-synth
	$(MAKE) --no-print-directory $(V12_VARS) $*

views-1.2: release-1.2
	$(MAKE) --no-print-directory $(V12_VARS) views-layout spare-list

# The spare cells and the revision ties with their places, for the revisions to come
spare-list: $(VIEWS_DIR)/$(TOP)_spares.csv

$(VIEWS_DIR)/$(TOP)_spares.csv: $(LAYOUT_DIR)/$(TOP).odb scripts/spare_list.py
	@mkdir -p $(@D)
	python3 scripts/spare_list.py $(LAYOUT_DIR)/$(TOP).def -o $@ \
	    $(if $(SPARES_IN_USE),--in-use $(SPARES_IN_USE) --metal-rev-high $(METAL_REV_HIGH))

# The root-gate check traces the clocks of the placed scan netlist, before the tree.
V12_CHECKS := clock-report check-floorplan check-floorplan-bad check-floorplan-bad-1v2 check-views check-views-bad \
              check-exceptions check-exceptions-bad check-x check-latency check-scan-final check-scan-final-bad \
              check-metal-rev check-metal-rev-bench equiv-synth equiv-final
v1.2-checks: views-1.2
	status=0; \
	for check in $(V12_CHECKS); do $(MAKE) --no-print-directory $(V12_VARS) $$check || status=1; done; \
	$(MAKE) --no-print-directory $(V12_VARS) VERIF_NETLIST=$(V12_NETLIST) check-gate-enable || status=1; \
	$(MAKE) --no-print-directory check-build-guard || status=1; \
	exit $$status

# A call on release 1.2's folder without its netlist and settings must stop before any stage runs. It
# runs on a folder that holds only a copy of the record, so that a guard that let it through would
# build a stray floorplan there and not rebuild release 1.2.
check-build-guard: $(V12_DIR)/final/$(TOP).odb
	rm -rf $(BUILD)/guard_case && mkdir -p $(BUILD)/guard_case
	cp $(V12_DIR)/built_from.txt $(BUILD)/guard_case/
	! $(MAKE) --no-print-directory LAYOUT_BUILD=$(BUILD)/guard_case floorplan > $(BUILD)/guard_case/make.log 2>&1
	grep -A8 "BUILD GUARD STOP" $(BUILD)/guard_case/make.log
	test ! -e $(BUILD)/guard_case/floorplan/$(TOP).odb
	@echo "build guard stops the mismatched call, as expected"

doc-tables-1v2: views-1.2
	$(MAKE) --no-print-directory $(V12_VARS) doc/release_1v2_pins.rst doc/release_1v2_clocks.rst

# RELEASE 1.2.1
# The first metal-only revision of release 1.2 (doc/release_1v2_1.rst). Its sources are release 1.2's
# copy with the patches in eco/release_1v2_1/ applied on top. Its layout is a script on release 1.2's
# final DEF that only rewires spare cells, then rounds that give the nets breaking an antenna rule a
# spare diode each, and the finishing stage without fill.
V121_DIR := $(BUILD)/v1.2.1
V121_SRC_DIR := $(V121_DIR)/src
V121_SYNTH_DIR := $(V121_DIR)/synth
V121_LAYOUT_DIR := $(V121_DIR)/layout
V121_FINAL_DIR := $(V121_DIR)/final
V121_PATCHES := $(sort $(wildcard eco/release_1v2_1/*.patch))
V121_NETLIST := $(V121_SYNTH_DIR)/$(TOP).v
V121_SETTINGS := flow/release_1v2_1/settings.tcl
V121_START := $(V12_DIR)/final/$(TOP).def
V121_LAYOUT_RUN ?= R30
V121_RTL_FILES = $(patsubst rtl/%,$(V121_SRC_DIR)/rtl/%,$(sort $(RTL_FILES) $(V12_NEW_FILES)))
V121_ANTENNA_ROUNDS := 3

$(V121_SRC_DIR)/inputs.sha256: design.json $(FILE_LIST) $(SOURCE_FILES) $(ECO_PATCHES) $(V12_PATCHES) $(V121_PATCHES) FORCE
	$(call stamp,$(V121_SRC_DIR))

$(V121_SRC_DIR)/design.json: $(V121_SRC_DIR)/inputs.sha256
	rm -rf $(V121_SRC_DIR)/rtl $(V121_SRC_DIR)/tb $(V121_SRC_DIR)/model
	cp -r rtl tb model $(V121_SRC_DIR)/
	cp design.json $@
	for patch in $(ECO_PATCHES) $(V12_PATCHES) $(V121_PATCHES); do \
	    patch -d $(V121_SRC_DIR) -p1 --no-backup-if-mismatch < $$patch || { rm -f $@; exit 1; }; \
	done
	sed 's#^rtl/#$(V121_SRC_DIR)/rtl/#' $(V121_SRC_DIR)/rtl/files.f > $(V121_SRC_DIR)/files.f
	sed -i -E 's#"(rtl|tb|model)/#"$(V121_SRC_DIR)/\1/#' $@

v1.2.1-sources: $(V121_SRC_DIR)/design.json

$(V121_SRC_DIR)/files.f $(V121_RTL_FILES): $(V121_SRC_DIR)/design.json ;

$(V121_SYNTH_DIR)/inputs.sha256: $(V121_SRC_DIR)/files.f $(V121_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk \
                                 $(MACRO_LIBS) $(MACRO_LEFS) FORCE
	$(call stamp,$(DONT_USE_CELLS))

$(V121_NETLIST): private SYNTH_DIR = $(V121_SYNTH_DIR)
$(V121_NETLIST): private FILE_LIST = $(V121_SRC_DIR)/files.f
$(V121_NETLIST): $(V121_SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

v1.2.1-synth: $(V121_NETLIST)

V121_SCRIPTS := flow/config.tcl $(V121_SETTINGS) flow/release_1v2_1/patch.tcl flow/metal_eco.tcl flow/metal_route.tcl \
                flow/metal_diodes.tcl scripts/splice_def.py scripts/assign_spares.py scripts/netlist.py tools/tools.mk

$(V121_LAYOUT_DIR)/inputs.sha256: $(V121_START) $(V121_SCRIPTS) $(MACRO_LEFS) $(SLOW_LIB) FORCE
	$(call stamp,)

# Each round routes only the nets that it changes and splices them into the DEF of the round before.
$(V121_LAYOUT_DIR)/$(TOP).def: $(V121_LAYOUT_DIR)/inputs.sha256
	rm -rf $(V121_LAYOUT_DIR)/round_*
	mkdir -p $(V121_LAYOUT_DIR)/round_0
	python3 scripts/assign_spares.py --def $(V121_START) --patch flow/release_1v2_1/patch.tcl --settings $(V121_SETTINGS) \
	    --liberty $(SLOW_LIB) --threads $(THREADS) -o $(V121_LAYOUT_DIR)/assignment.tcl --record $(V121_LAYOUT_DIR)/assignment.txt
	LAYOUT_SETTINGS=$(V121_SETTINGS) DEF_IN=$(V121_START) STAGE_DIR=$(V121_LAYOUT_DIR)/round_0 \
	    PATCH_ASSIGNMENT=$(V121_LAYOUT_DIR)/assignment.tcl $(PNR) flow/metal_eco.tcl > $(V121_LAYOUT_DIR)/round_0/metal_eco.log 2>&1 \
	    || { tail -20 $(V121_LAYOUT_DIR)/round_0/metal_eco.log; exit 1; }
	grep -E "^(PATCH|HELD)" $(V121_LAYOUT_DIR)/round_0/metal_eco.log
	python3 scripts/splice_def.py $(V121_START) $(V121_LAYOUT_DIR)/round_0/wiring.def \
	    $(V121_LAYOUT_DIR)/round_0/changed_nets.txt $(V121_LAYOUT_DIR)/round_0/$(TOP).def
	round=0; \
	while grep -q VIOLATED $(V121_LAYOUT_DIR)/round_$$round/antenna.rpt && [ $$round -lt $(V121_ANTENNA_ROUNDS) ]; do \
	    next=$$((round + 1)); mkdir -p $(V121_LAYOUT_DIR)/round_$$next; \
	    LAYOUT_SETTINGS=$(V121_SETTINGS) DEF_IN=$(V121_LAYOUT_DIR)/round_$$round/$(TOP).def \
	        ANTENNA_REPORT=$(V121_LAYOUT_DIR)/round_$$round/antenna.rpt STAGE_DIR=$(V121_LAYOUT_DIR)/round_$$next \
	        $(PNR) flow/metal_diodes.tcl > $(V121_LAYOUT_DIR)/round_$$next/metal_diodes.log 2>&1 \
	        || { tail -20 $(V121_LAYOUT_DIR)/round_$$next/metal_diodes.log; exit 1; }; \
	    grep "^DIODES" $(V121_LAYOUT_DIR)/round_$$next/metal_diodes.log; \
	    python3 scripts/splice_def.py $(V121_LAYOUT_DIR)/round_$$round/$(TOP).def $(V121_LAYOUT_DIR)/round_$$next/wiring.def \
	        $(V121_LAYOUT_DIR)/round_$$next/changed_nets.txt $(V121_LAYOUT_DIR)/round_$$next/$(TOP).def || exit 1; \
	    round=$$next; \
	done; \
	if grep -q VIOLATED $(V121_LAYOUT_DIR)/round_$$round/antenna.rpt; then \
	    echo "antenna violations left after $$round rounds"; exit 1; fi; \
	for file in route_drc.rpt; do test ! -s $(V121_LAYOUT_DIR)/round_$$round/$$file || { echo "routing violations"; exit 1; }; done; \
	cat $(V121_LAYOUT_DIR)/round_*/changed_nets.txt | sort -u > $(V121_LAYOUT_DIR)/changed_nets.txt; \
	cat $(V121_LAYOUT_DIR)/round_*/changes.txt | grep -v "^net" > $(V121_LAYOUT_DIR)/changes.txt; \
	cp $(V121_LAYOUT_DIR)/round_$$round/$(TOP).def $@
	wc -l < $(V121_LAYOUT_DIR)/changed_nets.txt | xargs printf "%s changed nets\n"

$(V121_FINAL_DIR)/inputs.sha256: $(V121_LAYOUT_DIR)/$(TOP).def $(SDC_FILES) $(MACRO_LIBS) $(LAYOUT_SCRIPTS) flow/final.tcl \
                                 flow/metal_db.tcl FORCE
	$(call stamp,)

# The finishing stage of every release. Its fill step finds no free site, since no cell moved.
$(V121_FINAL_DIR)/$(TOP).odb: $(V121_FINAL_DIR)/inputs.sha256
	DEF_IN=$(V121_LAYOUT_DIR)/$(TOP).def DB_OUT=$(V121_LAYOUT_DIR)/$(TOP).odb $(PNR) flow/metal_db.tcl \
	    > $(V121_LAYOUT_DIR)/metal_db.log 2>&1 || { tail -10 $(V121_LAYOUT_DIR)/metal_db.log; exit 1; }
	DB_IN=$(V121_LAYOUT_DIR)/$(TOP).odb STAGE_DIR=$(V121_FINAL_DIR) $(PNR) flow/final.tcl > $(V121_FINAL_DIR)/final.log 2>&1 \
	    || { tail -30 $(V121_FINAL_DIR)/final.log; exit 1; }

$(V121_FINAL_DIR)/$(TOP).gds: $(V121_FINAL_DIR)/$(TOP).odb scripts/def_to_gds.py
	CELL_GDS="$(CELL_GDS)" MACRO_GDS="$(MACRO_GDS)" $(PYTHON_EXE) scripts/def_to_gds.py $(TOP) $(V121_FINAL_DIR)/$(TOP).def $@ \
	    > $(V121_FINAL_DIR)/gds.log 2>&1 || { tail -5 $(V121_FINAL_DIR)/gds.log; exit 1; }

release-1.2.1: release-1.2 v1.2.1-synth
	$(MAKE) --no-print-directory $(V121_FINAL_DIR)/$(TOP).gds

# The synthesized and the final netlist against 1.2.1's RTL, each in a folder of its own. The spare flops
# that hold the lead count keep their names, so the proof pairs them with the RTL's registers itself.
equiv-1.2.1-synth equiv-1.2.1-final: private EQUIV_RTL_FILES = $(V121_RTL_FILES)
equiv-1.2.1-synth equiv-1.2.1-final: private EQUIV_HINTS = $(V121_SYNTH_DIR)/hints
equiv-1.2.1-synth: private EQUIV_DIR = $(V121_DIR)/equiv_synth
equiv-1.2.1-synth: private LAYOUT_NETLIST = $(V121_NETLIST)
equiv-1.2.1-synth: $(V121_NETLIST)
	$(call run_equivalence,)

equiv-1.2.1-final: private EQUIV_DIR = $(V121_DIR)/equiv_final
equiv-1.2.1-final: $(V121_FINAL_DIR)/$(TOP).odb $(V121_NETLIST)
	$(call run_equivalence,$(V121_FINAL_DIR)/$(TOP).odb)

V121_VARS = LAYOUT_DIR=$(V121_FINAL_DIR) VIEWS_DIR=$(V121_DIR)/views VERIF_DIR=$(V121_DIR)/verif \
            EXCEPTIONS_DIR=$(V121_DIR)/exceptions LAYOUT_RUN=$(V121_LAYOUT_RUN) X_RTL_FILES="$(V121_RTL_FILES)" \
            SCAN_RECORD=$(V12_DIR)/place/scan_chains.txt SCAN_CHAINS=$(V12_DIR)/place/scan_chains.txt \
            VERIF_NETLIST=$(V121_FINAL_DIR)/$(TOP).v EQUIV_RTL_FILES="$(V121_RTL_FILES)" EQUIV_HINTS=$(V121_SYNTH_DIR)/hints \
            CLOCK_MAX_SKEW=0.55 CLOCK_MAX_LATENCY=3.40 BENCH_FILES="$(V121_BENCH_FILES)" X_PLUSARGS=+metal_rev=1 \
            METAL_REV_PINS=0=HI METAL_REV_HIGH=0 SPARES_IN_USE=$(V121_LAYOUT_DIR)/changes.txt
V121_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(V121_SRC_DIR)/design.json'))['bench']['files']))")

views-1.2.1: release-1.2.1
	$(MAKE) --no-print-directory $(V121_VARS) views-layout spare-list $(V121_DIR)/views/$(TOP)_masks.rst

# The changed masks for the hand-off, from a layer-by-layer comparison of release 1.2's and 1.2.1's GDS.
# Every base layer and li1, via3, met4, via4 and met5 must keep every shape of release 1.2.
V121_FROZEN_LAYERS := li1,via3,met4,via4,met5
V121_CHECK_DIR := $(V121_DIR)/checks

$(V121_DIR)/views/$(TOP)_masks.rst: $(V12_DIR)/final/$(TOP).gds $(V121_FINAL_DIR)/$(TOP).gds scripts/mask_diff.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/mask_diff.py --frozen $(V121_FROZEN_LAYERS) $(V12_DIR)/final/$(TOP).gds $(V121_FINAL_DIR)/$(TOP).gds $@

# A copy of release 1.2's GDS with one flop moved by a site must fail on base layers, and one with a met1
# shape added must list met1 alone.
check-masks-bad: $(V12_DIR)/final/$(TOP).gds scripts/mask_diff.py tests/cases/gds_cell_moved.py
	@mkdir -p $(V121_CHECK_DIR)
	$(PYTHON_EXE) tests/cases/gds_cell_moved.py $(V12_DIR)/final/$(TOP).gds $(V121_CHECK_DIR)/cell_moved.gds
	! $(PYTHON_EXE) scripts/mask_diff.py $(V12_DIR)/final/$(TOP).gds $(V121_CHECK_DIR)/cell_moved.gds \
	    $(V121_CHECK_DIR)/masks_cell_moved.rst > $(V121_CHECK_DIR)/masks_cell_moved.log
	grep -E "^MASK DIFF FAIL: base .* (diff|poly) " $(V121_CHECK_DIR)/masks_cell_moved.log
	$(PYTHON_EXE) tests/cases/gds_cell_moved.py --met1 $(V12_DIR)/final/$(TOP).gds $(V121_CHECK_DIR)/met1_added.gds
	$(PYTHON_EXE) scripts/mask_diff.py $(V12_DIR)/final/$(TOP).gds $(V121_CHECK_DIR)/met1_added.gds \
	    $(V121_CHECK_DIR)/masks_met1_added.rst > $(V121_CHECK_DIR)/masks_met1_added.log
	grep -x "changed masks: met1" $(V121_CHECK_DIR)/masks_met1_added.log
	rm -f $(V121_CHECK_DIR)/cell_moved.gds $(V121_CHECK_DIR)/met1_added.gds
	@echo "mask comparison fails on the moved cell and lists met1 alone for the added shape, as expected"

# No clock or reset net of release 1.2 may change its wiring or connections, except the bb reset leaf that
# the spare flops join. A copy of release 1.2's DEF with one clock wire moved by a track must fail on it.
V121_RESET_LEAF = $(shell sed -n 's/^set metal_reset_net //p' $(V121_SETTINGS))

check-clock-nets: $(V12_DIR)/final/$(TOP).def $(V121_FINAL_DIR)/$(TOP).odb $(MACRO_LIBS) scripts/compare_clock_nets.py \
                  scripts/netlist.py tests/cases/def_clock_moved.py
	@mkdir -p $(V121_CHECK_DIR)
	python3 scripts/compare_clock_nets.py $(V12_DIR)/final/$(TOP).def $(V121_FINAL_DIR)/$(TOP).def \
	    $(V121_FINAL_DIR)/$(TOP).v $(VERIF_LIBS) --allow $(V121_RESET_LEAF)
	python3 tests/cases/def_clock_moved.py $(V12_DIR)/final/$(TOP).def $(V121_CHECK_DIR)/clock_moved.def \
	    > $(V121_CHECK_DIR)/clock_moved.txt
	! python3 scripts/compare_clock_nets.py $(V12_DIR)/final/$(TOP).def $(V121_CHECK_DIR)/clock_moved.def \
	    $(V12_DIR)/final/$(TOP).v $(VERIF_LIBS) > $(V121_CHECK_DIR)/clock_moved.log
	grep "^DIFFERS clock $$(sed -n 's/^def-clock-moved: net \([^,]*\),.*/\1/p' $(V121_CHECK_DIR)/clock_moved.txt):" \
	    $(V121_CHECK_DIR)/clock_moved.log
	rm -f $(V121_CHECK_DIR)/clock_moved.def

# The nets whose wiring or connections differ from release 1.2's must be exactly those that the layout
# stage changed.
check-changed-nets: $(V12_DIR)/final/$(TOP).def $(V121_FINAL_DIR)/$(TOP).odb scripts/changed_nets.py
	@mkdir -p $(V121_CHECK_DIR)
	python3 scripts/changed_nets.py $(V12_DIR)/final/$(TOP).def $(V121_FINAL_DIR)/$(TOP).def $(V121_LAYOUT_DIR)/changed_nets.txt
	head -n -1 $(V121_LAYOUT_DIR)/changed_nets.txt > $(V121_CHECK_DIR)/changed_nets_short.txt
	! python3 scripts/changed_nets.py $(V12_DIR)/final/$(TOP).def $(V121_FINAL_DIR)/$(TOP).def \
	    $(V121_CHECK_DIR)/changed_nets_short.txt > $(V121_CHECK_DIR)/changed_nets_short.log
	grep -q "differs but is not listed" $(V121_CHECK_DIR)/changed_nets_short.log
	@echo "changed-net check fails on a list that leaves one net out, as expected"

# The patch against the RTL's slot pairing over every count, flag and input, and a copy with the inputs
# of one next-state mux swapped, which must fail.
check-patch-logic: flow/release_1v2_1/patch.tcl scripts/check_patch_logic.py
	@mkdir -p $(V121_CHECK_DIR)
	python3 scripts/check_patch_logic.py flow/release_1v2_1/patch.tcl
	sed 's/\(next_1 .*\) A0 lead_code_1_n A1 lead_code_1_b}/\1 A0 lead_code_1_b A1 lead_code_1_n}/' flow/release_1v2_1/patch.tcl \
	    > $(V121_CHECK_DIR)/patch_bad.tcl
	! cmp -s flow/release_1v2_1/patch.tcl $(V121_CHECK_DIR)/patch_bad.tcl
	! python3 scripts/check_patch_logic.py $(V121_CHECK_DIR)/patch_bad.tcl > $(V121_CHECK_DIR)/patch_bad.log
	tail -1 $(V121_CHECK_DIR)/patch_bad.log
	@echo "patch logic check fails on the swapped mux, as expected"

# Release 1.2's placement checks on the final layouts of both releases, under release 1.2's settings. No
# cell moved, so they must fail exactly the same items; in 1.2.1 the spares listed by the layout stage must
# be in use and every other spare idle, and METAL_REV bit 0 must drive its read path from HI. Without the
# list and the HI bit, 1.2.1 must fail on the bb spares and on tie 0.
check-floorplan-1v2-1: $(V12_DIR)/final/$(TOP).def $(V121_FINAL_DIR)/$(TOP).odb scripts/check_floorplan.tcl
	@mkdir -p $(V121_CHECK_DIR)
	LAYOUT_SETTINGS=$(V12_SETTINGS) DEF_FILE=$(V12_DIR)/final/$(TOP).def UTILIZATION_DEF=$(V12_DIR)/place/global.def \
	    $(PNR) scripts/check_floorplan.tcl > $(V121_CHECK_DIR)/floorplan_1v2.log 2>&1 || true
	LAYOUT_SETTINGS=$(V12_SETTINGS) DEF_FILE=$(V121_FINAL_DIR)/$(TOP).def UTILIZATION_DEF=$(V12_DIR)/place/global.def \
	    SPARES_IN_USE=$(V121_LAYOUT_DIR)/changes.txt METAL_REV_HIGH=0 $(PNR) scripts/check_floorplan.tcl \
	    > $(V121_CHECK_DIR)/floorplan.log 2>&1 || true
	grep -E "^(FAIL|FLOORPLAN)|^PASS (spares|metal_rev)" $(V121_CHECK_DIR)/floorplan.log
	grep -q "^FLOORPLAN CHECK" $(V121_CHECK_DIR)/floorplan_1v2.log
	$(call floorplan_failures,$(V121_CHECK_DIR)/floorplan_1v2.log) > $(V121_CHECK_DIR)/floorplan_1v2.failures
	$(call floorplan_failures,$(V121_CHECK_DIR)/floorplan.log) | diff $(V121_CHECK_DIR)/floorplan_1v2.failures -
	grep -q "^PASS spares *bb .* $$(grep -c '^\(cell\|diode\) ' $(V121_LAYOUT_DIR)/changes.txt) in use, 0 faults" \
	    $(V121_CHECK_DIR)/floorplan.log
	grep -q "^PASS metal_rev *u_regs.u_metal_rev.u_tie_0 .* HI drives [1-9]" $(V121_CHECK_DIR)/floorplan.log
	! LAYOUT_SETTINGS=$(V12_SETTINGS) DEF_FILE=$(V121_FINAL_DIR)/$(TOP).def UTILIZATION_DEF=$(V12_DIR)/place/global.def \
	    $(PNR) scripts/check_floorplan.tcl > $(V121_CHECK_DIR)/floorplan_bad.log 2>&1
	grep -q "^FAIL spares *bb" $(V121_CHECK_DIR)/floorplan_bad.log
	grep -q "^FAIL metal_rev *u_regs.u_metal_rev.u_tie_0" $(V121_CHECK_DIR)/floorplan_bad.log
	@echo "release 1.2.1 fails only what release 1.2's final layout fails, and its bad case fails, as expected"

# The four-state check at +metal_rev=1, the scan shift through the eight routed chains with the spare flops
# in them, and the rest of release 1.2's own checks on the new layout.
V121_CHECKS := clock-report check-views check-views-bad check-exceptions check-exceptions-bad check-x check-latency \
               check-scan-final check-scan-final-bad check-metal-rev
v1.2.1-checks: views-1.2.1
	status=0; \
	for check in $(V121_CHECKS); do $(MAKE) --no-print-directory $(V121_VARS) $$check || status=1; done; \
	$(MAKE) --no-print-directory $(V121_VARS) VERIF_NETLIST=$(V121_NETLIST) check-gate-enable || status=1; \
	for check in check-masks-bad check-clock-nets check-changed-nets check-floorplan-1v2-1 equiv-1.2.1-synth \
	    equiv-1.2.1-final check-patch-logic; do \
	    $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory $(V121_VARS) PAIRING_NETLIST=$(V12_DIR)/final/$(TOP).v check-slot-pairing-bad || status=1; \
	exit $$status

v1.2.1-%: release-1.2.1
	$(MAKE) --no-print-directory $(V121_VARS) $*

# RELEASE 1.3
# Release 1.2.1's function, laid out again in release 1.2's outline with its pins, with the register banks
# gated at their load condition and the spare flops off the functional clock (doc/release_1v3.rst). Its
# sources are release 1.2.1's copy with the patches in release_1v3/ applied on top.
V13_DIR := $(BUILD)/v1.3
V13_SRC_DIR := $(V13_DIR)/src
V13_SYNTH_DIR := $(V13_DIR)/synth
V13_PATCHES := $(sort $(wildcard release_1v3/*.patch))
V13_NETLIST := $(V13_SYNTH_DIR)/$(TOP).v
V13_NEW_FILES = $(shell sed -n 's|^+++ b/\(rtl/[a-z_0-9]*\.sv\).*|\1|p' $(V12_PATCHES) $(V13_PATCHES))
V13_RTL_FILES = $(patsubst rtl/%,$(V13_SRC_DIR)/rtl/%,$(sort $(RTL_FILES) $(V13_NEW_FILES)))

$(V13_SRC_DIR)/inputs.sha256: design.json $(FILE_LIST) $(SOURCE_FILES) $(ECO_PATCHES) $(V12_PATCHES) $(V121_PATCHES) \
                              $(V13_PATCHES) FORCE
	$(call stamp,$(V13_SRC_DIR))

$(V13_SRC_DIR)/design.json: $(V13_SRC_DIR)/inputs.sha256
	rm -rf $(V13_SRC_DIR)/rtl $(V13_SRC_DIR)/tb $(V13_SRC_DIR)/model
	cp -r rtl tb model $(V13_SRC_DIR)/
	cp design.json $@
	for patch in $(ECO_PATCHES) $(V12_PATCHES) $(V121_PATCHES) $(V13_PATCHES); do \
	    patch -d $(V13_SRC_DIR) -p1 --no-backup-if-mismatch < $$patch || { rm -f $@; exit 1; }; \
	done
	sed 's#^rtl/#$(V13_SRC_DIR)/rtl/#' $(V13_SRC_DIR)/rtl/files.f > $(V13_SRC_DIR)/files.f
	sed -i -E 's#"(rtl|tb|model)/#"$(V13_SRC_DIR)/\1/#' $@

v1.3-sources: $(V13_SRC_DIR)/design.json

$(V13_SRC_DIR)/files.f $(V13_RTL_FILES): $(V13_SRC_DIR)/design.json ;

$(V13_SYNTH_DIR)/inputs.sha256: $(V13_SRC_DIR)/files.f $(V13_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk \
                                $(MACRO_LIBS) $(MACRO_LEFS) FORCE
	$(call stamp,$(DONT_USE_CELLS))

$(V13_NETLIST): private SYNTH_DIR = $(V13_SYNTH_DIR)
$(V13_NETLIST): private FILE_LIST = $(V13_SRC_DIR)/files.f
$(V13_NETLIST): $(V13_SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

v1.3-synth: $(V13_NETLIST)

V13_SETTINGS := flow/release_1v3/settings.tcl
V13_LAYOUT_RUN ?= R33
V13_VARS = LAYOUT_BUILD=$(V13_DIR) LAYOUT_NETLIST=$(V13_NETLIST) LAYOUT_SETTINGS=$(V13_SETTINGS) \
           SETTINGS_FILES="$(V13_SETTINGS) flow/release_1v3/pins.tcl" VIEWS_DIR=$(V13_DIR)/views VERIF_DIR=$(V13_DIR)/verif \
           EXCEPTIONS_DIR=$(V13_DIR)/exceptions LAYOUT_RUN=$(V13_LAYOUT_RUN) X_RTL_FILES="$(V13_RTL_FILES)" \
           VERIF_NETLIST=$(V13_DIR)/final/$(TOP).v EQUIV_RTL_FILES="$(V13_RTL_FILES)" EQUIV_HINTS=$(V13_SYNTH_DIR)/hints \
           CLOCK_MAX_SKEW=0.50 CLOCK_MAX_LATENCY=3.35 BENCH_FILES="$(V13_BENCH_FILES)" X_PLUSARGS=+metal_rev=1 \
           METAL_REV_PINS=0=HI METAL_REV_HIGH=0 PIN_TABLE=doc/release_1v3_pins.rst CLOCK_TABLE=doc/release_1v3_clocks.rst
V13_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(V13_SRC_DIR)/design.json'))['bench']['files']))")

release-1.3: v1.3-synth
	$(MAKE) --no-print-directory $(V13_VARS) gds

v1.3-%: v1.3-synth
	$(MAKE) --no-print-directory $(V13_VARS) $*

# Release 1.2.1's pin shapes for release 1.3's floorplan, written again only by hand,
# since release 1.3 must not wait for release 1.2.1's layout.
pins-1.3: $(V121_FINAL_DIR)/$(TOP).odb scripts/pin_commands.py
	python3 scripts/pin_commands.py $(V121_FINAL_DIR)/$(TOP).def -o flow/release_1v3/pins.tcl

views-1.3: release-1.3
	$(MAKE) --no-print-directory $(V13_VARS) views-layout spare-list

# The floorplan and scan check on the final layout: spare groups with their delay cells, their reach
# from every logic cell after repair and legalization, the chains and the revision ties.
check-floorplan-final: $(FINAL_DIR)/$(TOP).odb scripts/check_floorplan.tcl
	DEF_FILE=$(FINAL_DIR)/$(TOP).def UTILIZATION_DEF=$(PLACE_DIR)/global.def $(PNR) scripts/check_floorplan.tcl \
	    > $(FINAL_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|FLOORPLAN)|^PASS (spares|spread|anchors|chains|metal_rev)" $(FINAL_DIR)/check_floorplan.log; exit $$status

# Release 1.2's own checks on the new layout, with the clock bounds 50 ps inside 3.40 ns and 0.55 ns,
# the floorplan check on the final layout and the bad case of the final netlist's proof. Bit 0 of
# METAL_REV is on HI from the RTL on, so the trace expects it there, and the bench runs at +metal_rev=1
# on the final netlist in sign-off; release 1.2's check that rewires the bit in a copy of the netlist
# has nothing to rewire here.
V13_CHECKS := clock-report check-floorplan check-floorplan-bad check-floorplan-bad-1v2 check-floorplan-final check-views \
              check-views-bad check-exceptions check-exceptions-bad check-x check-latency check-scan-final check-scan-final-bad \
              check-metal-rev equiv-synth equiv-final equiv-final-bad
v1.3-checks: views-1.3
	status=0; \
	for check in $(V13_CHECKS); do $(MAKE) --no-print-directory $(V13_VARS) $$check || status=1; done; \
	$(MAKE) --no-print-directory $(V13_VARS) VERIF_NETLIST=$(V13_NETLIST) check-gate-enable || status=1; \
	exit $$status

# RTL PROOF OF THE BANK GATES
# Release 1.3's RTL against release 1.2.1's, register by register. A register behind clock gates is
# taken on the clock above them, loading when every gate's enable or test enable is high, and each
# register's next state, clock and asynchronous load and every output must then be equal.
# scan_en is held at 0. Most registers behind a gate have no load condition of their own and take D at
# every edge that the test enable lets through, where release 1.2.1 holds, but in shift the scan path
# replaces D anyway.
EQUIV13_DIR := $(V13_DIR)/equiv_rtl
EQUIV13_TIMEOUT ?= 900
EQUIV13_BAD_DIR := $(EQUIV13_DIR)/bad

define equiv13_read
	grep -v ec_clock_gate $(1) > $(2).f
	yosys -q -l $(2)_read.log -p "read_slang --ignore-assertions --no-implicit-memories --empty-blackboxes \
	    scripts/equiv_cells.sv $(EQUIV13_DIR)/macros.v -f $(2).f --top $(TOP); hierarchy -top $(TOP); proc; \
	    flatten; opt_clean; write_json $(2).json"
endef

define equiv13_prove
	python3 scripts/gate_enables.py $(1).json $(2).json $(1)_cut.json $(2)_cut.json > $(3).log; status=$$?; \
	    cat $(3).log; exit $$status
	timeout $(EQUIV13_TIMEOUT) yosys -q -l $(3)_sat.log -p "read_json $(1)_cut.json; rename $(TOP) reference; \
	    read_json $(2)_cut.json; rename $(TOP) revised; \
	    miter -equiv -flatten -make_outputs -make_assert reference revised miter; hierarchy -top miter; \
	    opt -fast; sat -verify -prove-asserts -set in_scan_en 0 -show-ports"
	grep -q "SAT proof finished - no model found: SUCCESS" $(3)_sat.log
endef

$(EQUIV13_DIR)/macros.v: $(wildcard tb/models/sky130_sram_*.v)
	@mkdir -p $(EQUIV13_DIR)
	for model in $^; do awk '/^module/ { p = 1 } p { print } p && /\);/ { print "endmodule"; exit }' $$model; done > $@

equiv-1.3-rtl: $(V121_SRC_DIR)/design.json $(V13_SRC_DIR)/design.json $(EQUIV13_DIR)/macros.v scripts/gate_enables.py \
               scripts/equiv_cells.sv
	$(call equiv13_read,$(V121_SRC_DIR)/files.f,$(EQUIV13_DIR)/reference)
	$(call equiv13_read,$(V13_SRC_DIR)/files.f,$(EQUIV13_DIR)/revised)
	$(call equiv13_prove,$(EQUIV13_DIR)/reference,$(EQUIV13_DIR)/revised,$(EQUIV13_DIR)/proof)
	@echo "release 1.3 RTL proved equal to release 1.2.1 RTL, register by register"

# The CLEAR gate of the sample domain loses the command that starts a CLEAR, so the running flag
# misses its load and the proof must fail on that flag's next state.
equiv-1.3-rtl-bad: equiv-1.3-rtl tests/cases/gate_enable_missed.sed
	rm -rf $(EQUIV13_BAD_DIR) && mkdir -p $(EQUIV13_BAD_DIR)
	cp -r $(V13_SRC_DIR)/rtl $(EQUIV13_BAD_DIR)/
	sed -i -f tests/cases/gate_enable_missed.sed $(EQUIV13_BAD_DIR)/rtl/ec_smp.sv
	grep -q "(clear_issue)," $(EQUIV13_BAD_DIR)/rtl/ec_smp.sv
	sed 's#^rtl/#$(EQUIV13_BAD_DIR)/rtl/#' $(EQUIV13_BAD_DIR)/rtl/files.f > $(EQUIV13_BAD_DIR)/files.f
	$(call equiv13_read,$(EQUIV13_BAD_DIR)/files.f,$(EQUIV13_BAD_DIR)/revised)
	! $(MAKE) --no-print-directory equiv-1.3-rtl-bad-proof
	grep -q "SAT proof finished - model found: FAIL" $(EQUIV13_BAD_DIR)/proof_sat.log
	awk '$$1 ~ /^\\(gold|gate)_n:u_smp\.clear_running_q\[0\]$$/ { sub(/^\\(gold|gate)_/, "", $$1); value[$$1] = value[$$1] " " $$NF } \
	    END { for (name in value) print name ":" value[name] }' $(EQUIV13_BAD_DIR)/proof_sat.log | tee $(EQUIV13_BAD_DIR)/reason.txt
	awk -F'[: ]+' '{ if ($$(NF - 1) != $$NF) found = 1 } END { exit !found }' $(EQUIV13_BAD_DIR)/reason.txt
	@echo "proof fails on the CLEAR gate that misses a load, as expected"

equiv-1.3-rtl-bad-proof:
	$(call equiv13_prove,$(EQUIV13_DIR)/reference,$(EQUIV13_BAD_DIR)/revised,$(EQUIV13_BAD_DIR)/proof)


# Release 1.1 is the hand-off. Its views, tables, picture and checks run the rules of release 1.0 on the
# ECO layout, with these settings. None of them may reach a stage's inputs, or the stamps of the two
# releases would mix.
ECO_LAYOUT_RUN ?= R17
ECO_VARS = LAYOUT_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_DIR)/views SCAN_RECORD=$(ECO_LAYOUT_DIR)/scan_chains.txt \
           SCAN_CHAINS=$(ECO_LAYOUT_DIR)/scan_chains.txt VERIF_DIR=$(ECO_DIR)/verif EXCEPTIONS_DIR=$(ECO_DIR)/exceptions \
           LAYOUT_RUN=$(ECO_LAYOUT_RUN) X_RTL_FILES="$(ECO_RTL_FILES)" VERIF_NETLIST=$(ECO_FINAL_DIR)/$(TOP).v

views: views-1.3

views-release-1.1: eco
	$(MAKE) --no-print-directory $(ECO_VARS) views-layout

views-release-1.0: gds
	$(MAKE) --no-print-directory views-layout

# HAND-OFF VIEWS
# Corners go by short names here: ss with the max RC rules, tt with the nominal and ff with the min.
TYPICAL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export TYPICAL_LIB
VIEW_CORNERS := ss tt ff
CORNER_ss := ss_100C_1v60
CORNER_tt := tt_025C_1v80
CORNER_ff := ff_n40C_1v95
LIB_ss := $(SLOW_LIB)
LIB_tt := $(TYPICAL_LIB)
LIB_ff := $(FAST_LIB)
RC_ss := slow
RC_tt := typical
RC_ff := fast
short_corner = $(strip $(foreach corner,$(VIEW_CORNERS),$(if $(filter $(CORNER_$(corner)),$(1)),$(corner))))
LAYOUT_RUN ?= R14
SCAN_RECORD ?= $(PLACE_DIR)/scan_chains.txt
VIEW_WORK := $(VIEWS_DIR)/work
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(CORNER_$(corner)).spef)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(CORNER_$(corner)).lib)
VIEW_SDCS := $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc
CORNER_SPEFS = SLOW_SPEF=$(VIEWS_DIR)/$(TOP)_$(CORNER_ss).spef TYPICAL_SPEF=$(VIEWS_DIR)/$(TOP)_$(CORNER_tt).spef \
               FAST_SPEF=$(VIEWS_DIR)/$(TOP)_$(CORNER_ff).spef

# Layout, netlists with and without supply pins, and parasitics under the corner's name
$(VIEWS_DIR)/$(TOP).gds: $(LAYOUT_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v: $(VIEWS_DIR)/%.v: $(LAYOUT_DIR)/$(TOP).odb
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/$*.v $@

$(VIEWS_DIR)/$(TOP)_$(CORNER_ss).spef: $(LAYOUT_DIR)/$(TOP).odb
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/$(TOP)_$(RC_ss).spef $@

$(VIEWS_DIR)/$(TOP)_$(CORNER_tt).spef: $(LAYOUT_DIR)/$(TOP).odb
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/$(TOP)_$(RC_tt).spef $@

$(VIEWS_DIR)/$(TOP)_$(CORNER_ff).spef: $(LAYOUT_DIR)/$(TOP).odb
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/$(TOP)_$(RC_ff).spef $@

# Timing views and abstract
# Each corner's view is written in a session of its own, from constraints without set_driving_cell.
# The abstract comes with the ss view.
$(VIEW_WORK)/model_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(LAYOUT_DIR)/$(TOP).odb $(VIEW_SPEFS) flow/views.tcl $(patsubst constraints/%,$(VIEW_WORK)/model_sdc/%,$(SDC_FILES))
	@mkdir -p $(VIEW_WORK)
	DB_IN=$(LAYOUT_DIR)/$(TOP).odb STAGE_DIR=$(VIEWS_DIR) CORNER=$* CORNER_LIB=$(LIB_$(call short_corner,$*)) \
	    SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef VIEW_SDC=$(VIEW_WORK)/model_sdc/func.sdc \
	    $(if $(findstring $(CORNER_ss),$*),WRITE_ABSTRACT=1) $(PNR) flow/views.tcl > $(VIEW_WORK)/views_$*.log 2>&1 \
	    || { tail -20 $(VIEW_WORK)/views_$*.log; exit 1; }

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/$(TOP)_$(CORNER_ss).lib
	test -s $@

# Constraints of each mode, resolved to plain commands, then read again in a fresh session that refuses
# to source any file and must find the same worst slacks at every corner.
$(VIEWS_DIR)/$(TOP)_%.sdc: $(LAYOUT_DIR)/$(TOP).odb $(SDC_FILES) $(VIEWS_DIR)/$(TOP).v $(VIEW_SPEFS) \
                           flow/view_sdc.tcl scripts/check_view_sdc.tcl
	@mkdir -p $(VIEW_WORK)
	DB_IN=$(LAYOUT_DIR)/$(TOP).odb STAGE_DIR=$(VIEW_WORK) MODE=$* $(CORNER_SPEFS) \
	    $(PNR) flow/view_sdc.tcl > $(VIEW_WORK)/sdc_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/sdc_$*.log; exit 1; }
	SDC=$(VIEW_WORK)/$*.sdc EXPECTED=$(VIEW_WORK)/$*.slack NETLIST=$(VIEWS_DIR)/$(TOP).v $(CORNER_SPEFS) \
	    $(PNR) scripts/check_view_sdc.tcl > $(VIEW_WORK)/sdc_check_$*.log 2>&1; \
	    status=$$?; grep "^SDC" $(VIEW_WORK)/sdc_check_$*.log; test $$status -eq 0
	! grep -E "STA-[0-9]+\] .* not found" $(VIEW_WORK)/sdc_check_$*.log
	cp $(VIEW_WORK)/$*.sdc $@

# Scan chains as routed, checked against the stitch record
$(VIEWS_DIR)/$(TOP)_scan.csv $(VIEWS_DIR)/$(TOP)_scan.rst &: $(LAYOUT_DIR)/$(TOP).odb $(SCAN_RECORD) \
                                                          $(VIEW_SDCS) scripts/scan_description.tcl
	DB_IN=$(LAYOUT_DIR)/$(TOP).odb OUT_DIR=$(VIEWS_DIR) LAYOUT_RUN=$(LAYOUT_RUN) SCAN_CHAINS=$(SCAN_RECORD) \
	    $(PNR) scripts/scan_description.tcl > $(VIEW_WORK)/scan.log 2>&1 || { tail -5 $(VIEW_WORK)/scan.log; exit 1; }
	tail -1 $(VIEW_WORK)/scan.log

views-layout: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v $(VIEW_SPEFS) $(VIEW_LIBS) \
       $(VIEWS_DIR)/$(TOP).lef $(VIEW_SDCS) $(VIEWS_DIR)/$(TOP)_scan.csv $(VIEWS_DIR)/$(TOP)_scan.rst

# TIMING VIEWS AGAINST FLAT TIMING
# Each Liberty view is read back at its corner and its port timing compared with that of the routed
# netlist and parasitics. Both sides read a copy of the functional constraints with the drivers, the
# inner reference pins, the port delays and the clock uncertainties taken out.
VIEW_TOLERANCE := 0.010
VIEW_BAD_PORT := afe_adc_word[3]

$(VIEW_WORK)/compare/func.sdc: $(VIEWS_DIR)/$(TOP)_func.sdc
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_clock_uncertainty/d' -e 's/ -reference_pin \[get_pins {[^}]*}\]//' \
	    -e 's/^\(set_\(input\|output\)_delay\) [-0-9.]* /\1 0 /' $< > $@
	! grep -q reference_pin $@

$(VIEW_WORK)/compare/%/flat.tsv $(VIEW_WORK)/compare/%/model.tsv: $(VIEW_LIBS) $(VIEWS_DIR)/$(TOP).v $(VIEW_SPEFS) \
                                                                 $(VIEW_WORK)/compare/func.sdc scripts/port_timing.tcl
	@mkdir -p $(@D)
	SIDE=flat LIBS="$(LIB_$*) $(MACRO_LIBS)" NETLIST=$(VIEWS_DIR)/$(TOP).v SPEF=$(VIEWS_DIR)/$(TOP)_$(CORNER_$*).spef \
	    SDC=$(VIEW_WORK)/compare/func.sdc OUT_DIR=$(@D) $(PNR) scripts/port_timing.tcl > $(@D)/flat.log 2>&1 \
	    || { tail -5 $(@D)/flat.log; exit 1; }
	SIDE=model MODEL_LIB=$(VIEWS_DIR)/$(TOP)_$(CORNER_$*).lib SDC=$(VIEW_WORK)/compare/func.sdc OUT_DIR=$(@D) \
	    $(PNR) scripts/port_timing.tcl > $(@D)/model.log 2>&1 || { tail -5 $(@D)/model.log; exit 1; }

check-views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/compare/$(corner)/model.tsv) scripts/compare_views.py
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	    python3 scripts/compare_views.py --corner $$corner --tolerance $(VIEW_TOLERANCE) \
	        --flat $(VIEW_WORK)/compare/$$corner/flat.tsv --model $(VIEW_WORK)/compare/$$corner/model.tsv \
	        --summary $(VIEW_WORK)/compare/$$corner/summary.tsv || status=1; \
	done; \
	{ head -1 $(VIEW_WORK)/compare/ss/summary.tsv; \
	  for corner in $(VIEW_CORNERS); do tail -n +2 $(VIEW_WORK)/compare/$$corner/summary.tsv; done; } \
	    > $(VIEW_WORK)/compare/summary.tsv; \
	exit $$status

# The typical view with the setup arc of one AFE input raised by 50 ps must fail on that port alone, the
# functional constraints as written, which source the sign-off port budgets, must fail the reload check,
# and a stitch record with two flops swapped must stop the scan description.
check-views-bad: $(VIEW_WORK)/compare/tt/flat.tsv $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_scan.csv \
                 scripts/port_timing.tcl scripts/compare_views.py scripts/check_view_sdc.tcl scripts/scan_description.tcl \
                 tests/cases/liberty_bad.py tests/cases/scan_record_bad.py
	@mkdir -p $(VIEW_WORK)/bad
	python3 tests/cases/liberty_bad.py $(VIEWS_DIR)/$(TOP)_$(CORNER_tt).lib $(VIEW_WORK)/bad/$(TOP)_bad.lib \
	    '$(VIEW_BAD_PORT)' 0.05
	SIDE=model MODEL_LIB=$(VIEW_WORK)/bad/$(TOP)_bad.lib SDC=$(VIEW_WORK)/compare/func.sdc OUT_DIR=$(VIEW_WORK)/bad \
	    $(PNR) scripts/port_timing.tcl > $(VIEW_WORK)/bad/model.log 2>&1 || { tail -5 $(VIEW_WORK)/bad/model.log; exit 1; }
	! python3 scripts/compare_views.py --corner tt --tolerance $(VIEW_TOLERANCE) --flat $(VIEW_WORK)/compare/tt/flat.tsv \
	    --model $(VIEW_WORK)/bad/model.tsv --summary $(VIEW_WORK)/bad/summary.tsv > $(VIEW_WORK)/bad/compare.log
	grep "VIEW FAIL" $(VIEW_WORK)/bad/compare.log
	test "$$(grep -c 'VIEW FAIL' $(VIEW_WORK)/bad/compare.log)" -eq 1
	grep -qF 'VIEW FAIL tt $(VIEW_BAD_PORT) setup' $(VIEW_WORK)/bad/compare.log
	! SDC=constraints/func.sdc EXPECTED=$(VIEW_WORK)/func.slack NETLIST=$(VIEWS_DIR)/$(TOP).v $(CORNER_SPEFS) \
	    $(PNR) scripts/check_view_sdc.tcl > $(VIEW_WORK)/bad/sdc_check.log 2>&1
	grep "^SDC FAIL" $(VIEW_WORK)/bad/sdc_check.log
	grep -q "^SDC FAIL text" $(VIEW_WORK)/bad/sdc_check.log
	grep -q "^SDC FAIL read .*the constraints source" $(VIEW_WORK)/bad/sdc_check.log
	python3 tests/cases/scan_record_bad.py $(SCAN_RECORD) $(VIEW_WORK)/bad/scan_chains.txt 3 100
	cp $(VIEW_SDCS) $(VIEW_WORK)/bad/
	! DB_IN=$(LAYOUT_DIR)/$(TOP).odb OUT_DIR=$(VIEW_WORK)/bad LAYOUT_RUN=$(LAYOUT_RUN) SCAN_CHAINS=$(VIEW_WORK)/bad/scan_chains.txt \
	    $(PNR) scripts/scan_description.tcl > $(VIEW_WORK)/bad/scan.log 2>&1
	grep "chain 3 in the layout differs" $(VIEW_WORK)/bad/scan.log
	@echo "view check, reload check and scan description fail on their bad inputs, as expected"

# INTEGRATION TABLES
# Pin table and clock insertion delays for doc/integration.rst, from the final layout and its parasitics.
# Each corner and mode is timed in a session of its own.
TABLE_WORK := $(VIEW_WORK)/tables

$(TABLE_WORK)/pins.tsv: $(LAYOUT_DIR)/$(TOP).odb scripts/pin_table.tcl
	@mkdir -p $(@D)
	DB_IN=$(LAYOUT_DIR)/$(TOP).odb OUT=$@ $(PNR) scripts/pin_table.tcl > $(TABLE_WORK)/pins.log 2>&1 \
	    || { tail -5 $(TABLE_WORK)/pins.log; exit 1; }

$(TABLE_WORK)/latency_%.tsv: $(LAYOUT_DIR)/$(TOP).odb $(VIEW_SPEFS) $(SDC_FILES) scripts/clock_latency.tcl
	@mkdir -p $(@D)
	DB_IN=$(LAYOUT_DIR)/$(TOP).odb MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT=$@ \
	    SDC=constraints/$(word 1,$(subst _, ,$*)).sdc CORNER_LIB=$(LIB_$(word 2,$(subst _, ,$*))) \
	    SPEF=$(VIEWS_DIR)/$(TOP)_$(CORNER_$(word 2,$(subst _, ,$*))).spef \
	    $(PNR) scripts/clock_latency.tcl > $(TABLE_WORK)/latency_$*.log 2>&1 || { tail -5 $(TABLE_WORK)/latency_$*.log; exit 1; }

LATENCY_TABLES := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(TABLE_WORK)/latency_$(mode)_$(corner).tsv))

PIN_TABLE ?= doc/pins.rst
CLOCK_TABLE ?= doc/clocks.rst

$(PIN_TABLE) $(CLOCK_TABLE) &: $(TABLE_WORK)/pins.tsv $(LATENCY_TABLES) scripts/integration_tables.py
	python3 scripts/integration_tables.py --run $(LAYOUT_RUN) --pins $(TABLE_WORK)/pins.tsv --latency $(LATENCY_TABLES) \
	    --pin-table $(PIN_TABLE) --clock-table $(CLOCK_TABLE)

doc-tables: eco
	$(MAKE) --no-print-directory $(ECO_VARS) doc/pins.rst doc/clocks.rst

doc-tables-compact: views-compact
	$(MAKE) --no-print-directory $(COMPACT_VARS) PIN_TABLE=doc/compact_pins.rst CLOCK_TABLE=doc/compact_clocks.rst \
	    doc/compact_pins.rst doc/compact_clocks.rst

runs/layout.png: $(LAYOUT_DIR)/$(TOP).gds scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$< -rd image=$@ -rd width=1000 -r scripts/layout_picture.py

# Release 1.1's edit: the cells that the ECO added in red, and the released gates that it swept in blue
runs/eco_1v1.png: $(ECO_FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).odb $(ECO_LAYOUT_DIR)/eco.odb scripts/eco_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$< -rd eco_def=$(ECO_FINAL_DIR)/$(TOP).def \
	    -rd released_def=$(FINAL_DIR)/$(TOP).def -rd changes=$(ECO_LAYOUT_DIR)/changes.txt -rd image=$@ -rd width=1000 \
	    -r scripts/eco_picture.py

# The compact derivative's layout, and its placement with the gcells that its global route left over
# the adjusted capacity in red, registers coloured by domain
runs/compact.png: $(COMPACT_DIR)/final/$(TOP).gds scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$< -rd image=$@ -rd width=1000 -r scripts/layout_picture.py

runs/compact_placement.png: $(COMPACT_DIR)/route/route.odb scripts/placement_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(COMPACT_DIR)/cts/cts.def -rd lefs="$(CELL_LEF) $(MACRO_LEFS)" \
	    -rd congestion=$(COMPACT_DIR)/route/congestion_repair.rpt -rd image=$@ -rd width=1000 -r scripts/placement_picture.py

# Release 1.2's layout with the spare groups and revision ties framed, and its placement with the
# gcells that its global route left over the adjusted capacity
runs/release_1v2.png: $(V12_DIR)/final/$(TOP).gds $(V12_DIR)/views/$(TOP)_spares.csv scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$< -rd marks=$(V12_DIR)/views/$(TOP)_spares.csv -rd image=$@ \
	    -rd width=1000 -r scripts/layout_picture.py

# Release 1.3's layout with its spare groups framed
runs/release_1v3.png: $(V13_DIR)/final/$(TOP).gds $(V13_DIR)/views/$(TOP)_spares.csv scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$< -rd marks=$(V13_DIR)/views/$(TOP)_spares.csv -rd image=$@ \
	    -rd width=1000 -r scripts/layout_picture.py

runs/release_1v2_placement.png: $(V12_DIR)/route/route.odb scripts/placement_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(V12_DIR)/cts/cts.def -rd lefs="$(CELL_LEF) $(MACRO_LEFS)" \
	    -rd congestion=$(V12_DIR)/route/congestion_repair.rpt -rd image=$@ -rd width=1000 -r scripts/placement_picture.py

# Release 1.2.1's spare cells in use and the wiring of its changed nets
runs/release_1v2_1.png: $(V121_FINAL_DIR)/$(TOP).gds scripts/revision_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$< -rd def_file=$(V121_FINAL_DIR)/$(TOP).def \
	    -rd changes=$(V121_LAYOUT_DIR)/changes.txt -rd changed_nets=$(V121_LAYOUT_DIR)/changed_nets.txt -rd image=$@ \
	    -rd width=1000 -r scripts/revision_picture.py
	test -s $@

picture: eco runs/eco_1v1.png compact views-1.2.1 runs/release_1v2_1.png views-1.3
	$(MAKE) --no-print-directory runs/compact.png runs/compact_placement.png runs/release_1v2.png runs/release_1v2_placement.png \
	    runs/release_1v3.png
	$(MAKE) --no-print-directory $(V12_VARS) runs/layout.png

# CLOCK TREE REPORT
# Skew and insertion delay of every tree, and of clk_scan in shift mode, on the final extracted wires.
CLOCK_MAX_SKEW ?= 0.6
CLOCK_MAX_LATENCY ?= 3.5

clock-report: $(LAYOUT_DIR)/$(TOP).odb scripts/clock_report.tcl
	status=0; \
	for corner in slow fast; do \
	    DB_IN=$(LAYOUT_DIR)/$(TOP).odb SPEF=$(LAYOUT_DIR)/$(TOP)_$$corner.spef CORNER=$$corner \
	        MAX_SKEW=$(CLOCK_MAX_SKEW) MAX_LATENCY=$(CLOCK_MAX_LATENCY) REPORT=$(LAYOUT_DIR)/clock_$$corner.rpt \
	        $(PNR) scripts/clock_report.tcl > $(LAYOUT_DIR)/clock_$$corner.log 2>&1 || status=1; \
	    cat $(LAYOUT_DIR)/clock_$$corner.rpt; \
	done; exit $$status

# SIGN-OFF
# Every release is built and signed off from the same checkout: release 1.0 with signoff/$(TOP).toml and
# its own checks, the ECO layout of release 1.1, the compact derivative, release 1.2, its metal-only
# revision 1.2.1 and release 1.3, each with its own configuration and checks, hand-off views included.
# The layouts are built one after another at THREADS, since a layout repeats exactly only at a fixed
# thread count. Then the sign-off runs go side by side with one chain of the project checks, which
# keeps a single make at a time on the shared stamps. Release 1.3's run alone took 33 minutes, five
# cores on average and up to 10.6 GB, and each run starts many short jobs at once, so at most two runs
# go at a time, in a make of their own, whether the chain still runs or not. Any failure fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 2
SIGNOFF_STATUS := $(BUILD)/signoff/status
SIGNOFF_CONFIG_full := $(TOP)
SIGNOFF_CONFIG_v1.1 := $(TOP)_1v1
SIGNOFF_CONFIG_v1.2.1 := $(TOP)_1v2_1
SIGNOFF_CONFIG_v1.3 := $(TOP)_1v3
SIGNOFF_CONFIG_v1.2 := $(TOP)_1v2
SIGNOFF_CONFIG_compact := $(TOP)_compact
SIGNOFF_RUNS := full v1.1 v1.2.1 v1.3 v1.2 compact
SIGNOFF_CHECKS := v1.3-checks release-1.0-checks eco-checks compact-checks v1.2-checks v1.2.1-checks
RELEASE_1V0_CHECKS := clock-report check-exceptions check-exceptions-bad check-verif check-scan-final check-scan-final-bad
RELEASE_1V1_CHECKS := clock-report check-views check-views-bad check-exceptions check-exceptions-bad check-x check-latency \
                      check-scan-final check-scan-final-bad

signoff: gds eco compact release-1.2 release-1.2.1 release-1.3
	rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	date +%s > $(SIGNOFF_STATUS)/start
	-$(MAKE) --no-print-directory -j 2 signoff-checks signoff-runs
	python3 scripts/signoff_summary.py $(SIGNOFF_STATUS) --runs $(SIGNOFF_RUNS) --checks $(SIGNOFF_CHECKS)

signoff-runs:
	-$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-run-,$(SIGNOFF_RUNS))

# Each run writes its log beside its folder, since a run empties its folder first.
signoff-run-%:
	@echo "sign-off $* started"
	@start=$$(date +%s); \
	signoff run signoff/$(SIGNOFF_CONFIG_$*).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$* > $(BUILD)/signoff/$*.log 2>&1; \
	    echo "$$? $$start $$(date +%s) $(BUILD)/signoff/$*.log" > $(SIGNOFF_STATUS)/run-$*
	@echo "sign-off $*: $$(tail -1 $(BUILD)/signoff/$*.log)"

signoff-checks:
	@for target in $(SIGNOFF_CHECKS); do \
	    echo "checks $$target started"; start=$$(date +%s); \
	    $(MAKE) -j1 --no-print-directory $$target > $(BUILD)/signoff/$$target.log 2>&1; \
	    echo "$$? $$start $$(date +%s) $(BUILD)/signoff/$$target.log" > $(SIGNOFF_STATUS)/checks-$$target; \
	    echo "checks $$target: exit $$(cut -d' ' -f1 $(SIGNOFF_STATUS)/checks-$$target)"; \
	done

release-1.0-checks: gds
	status=0; \
	for check in $(RELEASE_1V0_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# A failed run, a run that left no status, a run whose log ends without a verdict and a check chain
# that left no status must each fail the summary, and a complete folder must pass.
check-signoff-summary-bad: scripts/signoff_summary.py
	rm -rf $(BUILD)/summary_bad && mkdir -p $(BUILD)/summary_bad
	echo "SIGNOFF PASS x: 1 passed" > $(BUILD)/summary_bad/a.log
	echo "SIGNOFF FAIL y: 1 failed" > $(BUILD)/summary_bad/b.log
	echo "Traceback (most recent call last):" > $(BUILD)/summary_bad/d.log
	echo 0 > $(BUILD)/summary_bad/start
	echo "0 0 10 $(BUILD)/summary_bad/a.log" > $(BUILD)/summary_bad/run-a
	echo "1 0 10 $(BUILD)/summary_bad/b.log" > $(BUILD)/summary_bad/run-b
	echo "0 0 10 $(BUILD)/summary_bad/d.log" > $(BUILD)/summary_bad/run-d
	echo "0 0 10 $(BUILD)/summary_bad/a.log" > $(BUILD)/summary_bad/checks-x
	! python3 scripts/signoff_summary.py $(BUILD)/summary_bad --runs a b c d --checks x > $(BUILD)/summary_bad/summary.log
	cat $(BUILD)/summary_bad/summary.log
	grep -q "^run  *b .*exit 1" $(BUILD)/summary_bad/summary.log
	grep -q "^run  *c .*no status" $(BUILD)/summary_bad/summary.log
	grep -q "^run  *d .*no verdict" $(BUILD)/summary_bad/summary.log
	! python3 scripts/signoff_summary.py $(BUILD)/summary_bad --runs a --checks x y > $(BUILD)/summary_bad/chain.log
	grep -q "^checks  *y .*no status" $(BUILD)/summary_bad/chain.log
	python3 scripts/signoff_summary.py $(BUILD)/summary_bad --runs a --checks x
	@echo "the sign-off summary fails on each bad folder and passes on the complete one, as expected"

# The root-gate check traces clocks before the tree is built, so it reads the ECO's synthesized netlist.
eco-checks: views-release-1.1
	status=0; \
	for check in $(RELEASE_1V1_CHECKS); do $(MAKE) --no-print-directory $(ECO_VARS) $$check || status=1; done; \
	$(MAKE) --no-print-directory VERIF_NETLIST=$(ECO_NETLIST) SCAN_NETLIST=$(ECO_DIR)/unplaced check-gate-enable || status=1; \
	exit $$status

# BENCH AT ANOTHER CLK_SMP PERIOD
# Sign-off's bench check of one release with clk_smp at PERIOD_NS, e.g. make bench-period RELEASE=1.3
# PERIOD_NS=11.111. A copy of the release's design.json with clk_smp's period and target changed goes to
# build/period/RELEASE-PERIOD_NS, beside a copy of the release's configuration that names it. The target
# fails when a run fails.
RELEASE ?= 1.3
PERIOD_NS ?= 11.111
PERIOD_CONFIG_1.0 := $(TOP)
PERIOD_CONFIG_1.1 := $(TOP)_1v1
PERIOD_CONFIG_compact := $(TOP)_compact
PERIOD_CONFIG_1.2 := $(TOP)_1v2
PERIOD_CONFIG_1.2.1 := $(TOP)_1v2_1
PERIOD_CONFIG_1.3 := $(TOP)_1v3
PERIOD_SOURCES_1.1 := eco-sources
PERIOD_SOURCES_compact := eco-sources
PERIOD_SOURCES_1.2 := v1.2-sources
PERIOD_SOURCES_1.2.1 := v1.2.1-sources
PERIOD_SOURCES_1.3 := v1.3-sources
PERIOD_DIR = $(BUILD)/period/$(RELEASE)-$(PERIOD_NS)
PERIOD_CONFIG = $(PERIOD_DIR)/$(PERIOD_CONFIG_$(RELEASE)).toml

.PHONY: bench-period
bench-period: $(PERIOD_SOURCES_$(RELEASE)) scripts/bench_period.py
	@test -n "$(PERIOD_CONFIG_$(RELEASE))" || { echo "RELEASE is one of 1.0, 1.1, compact, 1.2, 1.2.1 and 1.3"; exit 1; }
	python3 scripts/bench_period.py signoff/$(PERIOD_CONFIG_$(RELEASE)).toml $(PERIOD_NS) $(PERIOD_DIR)
	signoff validate $(PERIOD_CONFIG)
	signoff run $(PERIOD_CONFIG) --only bench --out $(PERIOD_DIR)/signoff

# CONTINUOUS INTEGRATION
# Bench, coverage and mutants of every release, the flow through global placement with its checks, the
# proof of that netlist against the RTL, the early sign-off on the placed design and the project's own
# checks.
# Release 1.3's bench runs once more with clk_smp at 11.111 ns, the period of its 90 MHz speed grade.
ci: ci-flow eco-sources
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	signoff run signoff/$(TOP)_1v1.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-1v1
	$(MAKE) --no-print-directory equiv
	signoff run signoff/$(TOP).toml --early $(PLACE_DIR)/global.def --out $(BUILD)/signoff/early
	$(MAKE) --no-print-directory check-verif
	$(MAKE) --no-print-directory compact-ci-flow compact-equiv check-floorplan-compact-bad
	signoff run signoff/$(TOP)_compact.toml --early $(COMPACT_DIR)/place/global.def --out $(BUILD)/signoff/early-compact
	$(MAKE) --no-print-directory v1.2-ci-flow
	signoff run signoff/$(TOP)_1v2.toml --only design,bench,coverage,mutants --out $(BUILD)/signoff/ci-1v2
	signoff run signoff/$(TOP)_1v2.toml --early $(V12_DIR)/place/global.def --out $(BUILD)/signoff/early-1v2
	$(MAKE) --no-print-directory v1.2.1-sources check-patch-logic
	signoff run signoff/$(TOP)_1v2_1.toml --only design,bench,coverage,mutants --out $(BUILD)/signoff/ci-1v2-1
	$(MAKE) --no-print-directory v1.3-ci-flow equiv-1.3-rtl
	signoff run signoff/$(TOP)_1v3.toml --only design,bench,coverage,mutants --out $(BUILD)/signoff/ci-1v3
	$(MAKE) --no-print-directory bench-period RELEASE=1.3 PERIOD_NS=11.111
	signoff run signoff/$(TOP)_1v3.toml --early $(V13_DIR)/place/global.def --out $(BUILD)/signoff/early-1v3

# Release 1.3 through global placement with release 1.2's floorplan checks and bad cases, and the proof
# of its placed netlist against its RTL.
v1.3-ci-flow: v1.3-synth
	$(MAKE) --no-print-directory $(V13_VARS) ci-flow check-floorplan-bad-1v2 equiv

# Release 1.2 through global placement with its floorplan checks and bad cases, and the proof of its
# placed netlist against release 1.1's RTL.
v1.2-ci-flow: v1.2-synth eco-synth
	$(MAKE) --no-print-directory $(V12_VARS) ci-flow check-floorplan-bad-1v2 equiv

# CHECKS
# The floorplan check reads the legalized placement, since global placement still lets cells overlap halos.
check-floorplan: $(PLACE_DIR)/detailed.odb
	DEF_FILE=$(PLACE_DIR)/detailed.def UTILIZATION_DEF=$(PLACE_DIR)/global.def $(PNR) scripts/check_floorplan.tcl \
	    > $(PLACE_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|FLOORPLAN)" $(PLACE_DIR)/check_floorplan.log; exit $$status

# A copy of the placement with a macro pushed against the core edge, a mirrored row, a pin on the
# wrong edge and a pin beside clk_scan must fail the check for exactly those faults.
check-floorplan-bad: $(PLACE_DIR)/detailed.odb
	DB_IN=$(PLACE_DIR)/detailed.odb DEF_FILE=$(PLACE_DIR)/floorplan_bad.def $(PNR) tests/cases/floorplan_bad.tcl \
	    > $(PLACE_DIR)/floorplan_bad.log 2>&1
	! DEF_FILE=$(PLACE_DIR)/floorplan_bad.def $(PNR) scripts/check_floorplan.tcl > $(PLACE_DIR)/check_floorplan_bad.log 2>&1
	grep -q "^FAIL edge .* N pins" $(PLACE_DIR)/check_floorplan_bad.log
	grep -q "^FAIL orientation" $(PLACE_DIR)/check_floorplan_bad.log
	grep -q "^FAIL pins .*afe_" $(PLACE_DIR)/check_floorplan_bad.log
	grep -q "^FAIL clock_pins .*scan_en:clk_scan" $(PLACE_DIR)/check_floorplan_bad.log
	@echo "floorplan check fails on the bad case as expected"

# The bad case fails the items below on top of whatever the unchanged placement fails.
floorplan_failures = awk '/^FAIL/ { print $$2, ($$2 ~ /^(spares|spread|metal_rev)$$/ ? $$3 : "-") }' $(1) | sort -u

# A copy of release 1.2's placement with afe_adc_word[1] and [10] in name order, without the aon spare
# cells and with one revision tie set back to PLACED must fail the check for exactly those faults.
check-floorplan-bad-1v2: $(PLACE_DIR)/detailed.odb
	DB_IN=$(PLACE_DIR)/detailed.odb DEF_FILE=$(PLACE_DIR)/floorplan_bad_1v2.def $(PNR) tests/cases/floorplan_bad_1v2.tcl \
	    > $(PLACE_DIR)/floorplan_bad_1v2.log 2>&1
	DEF_FILE=$(PLACE_DIR)/detailed.def $(PNR) scripts/check_floorplan.tcl > $(PLACE_DIR)/check_floorplan_1v2.log 2>&1 || true
	! DEF_FILE=$(PLACE_DIR)/floorplan_bad_1v2.def $(PNR) scripts/check_floorplan.tcl > $(PLACE_DIR)/check_floorplan_bad_1v2.log 2>&1
	{ $(call floorplan_failures,$(PLACE_DIR)/check_floorplan_1v2.log); \
	  printf '%s\n' "bit_order -" "spares aon" "spread aon" "metal_rev u_regs.u_metal_rev.u_tie_3"; } | sort -u \
	    > $(PLACE_DIR)/check_floorplan_bad_1v2.expected
	$(call floorplan_failures,$(PLACE_DIR)/check_floorplan_bad_1v2.log) | diff $(PLACE_DIR)/check_floorplan_bad_1v2.expected -
	@echo "floorplan check fails on release 1.2's bad case as expected"

# Every endpoint that an exception reaches, in each mode on the final netlist and slow parasitics, must be
# a synchronizer's first stage, the FIFO storage read or a mailbox word loaded under its handshake, and no
# exception may reach a path that starts and ends on one clock.
EXCEPTIONS_DIR := $(BUILD)/exceptions
EXCEPTION_MODES := func shift
check_exceptions = MODE=$(1) SDC=$(2) REPORT=$(EXCEPTIONS_DIR)/$(3).tsv CELL_LIB=$(SLOW_LIB) \
	ROUTED_NETLIST=$(LAYOUT_DIR)/$(TOP).v SPEF=$(LAYOUT_DIR)/$(TOP)_slow.spef \
	$(PNR) scripts/check_exceptions.tcl > $(EXCEPTIONS_DIR)/$(3).log 2>&1

check-exceptions: $(LAYOUT_DIR)/$(TOP).v $(LAYOUT_DIR)/$(TOP)_slow.spef scripts/check_exceptions.tcl $(SDC_FILES)
	@mkdir -p $(EXCEPTIONS_DIR)
	status=0; \
	for mode in $(EXCEPTION_MODES); do \
	    $(call check_exceptions,$$mode,constraints/$$mode.sdc,$$mode) || status=1; \
	    if grep -qE "^EXCEPTIONS (PASS|FAIL) $$mode" $(EXCEPTIONS_DIR)/$$mode.log; then \
	        grep -v "^\[" $(EXCEPTIONS_DIR)/$$mode.log | sed -n '/^command /,$$p'; \
	    else \
	        tail -20 $(EXCEPTIONS_DIR)/$$mode.log; status=1; \
	    fi; \
	done; \
	cat $(foreach mode,$(EXCEPTION_MODES),$(EXCEPTIONS_DIR)/$(mode).tsv) | grep -vc "^mode" \
	    | xargs printf "EXCEPTIONS all modes: %s excepted endpoints counted once for each command\n"; \
	exit $$status

# The functional SDC with the aon-to-smp crossings widened back to the whole clock pair and a hold
# false path into the FIFO head register that also reaches its own clock's paths must fail.
check-exceptions-bad: $(LAYOUT_DIR)/$(TOP).v $(LAYOUT_DIR)/$(TOP)_slow.spef scripts/check_exceptions.tcl $(SDC_FILES) \
                      tests/cases/exceptions_bad.sdc
	@mkdir -p $(EXCEPTIONS_DIR)
	! $(call check_exceptions,func,tests/cases/exceptions_bad.sdc,func_bad)
	grep -m3 "^FAIL other func exceptions_bad.sdc:.* from afe_adc_word" $(EXCEPTIONS_DIR)/func_bad.log
	grep -m3 "^FAIL same clock func exceptions_bad.sdc:.* clk_bb: u_fifo.read_data_q" $(EXCEPTIONS_DIR)/func_bad.log
	! grep "^FAIL .* func.sdc:" $(EXCEPTIONS_DIR)/func_bad.log
	@echo "exception check fails on the widened and the same-clock exceptions, as expected"

# Synthesis, floorplan and placement, failing on an unconstrained endpoint, an SDC name that matches
# nothing, an illegal macro or an open supply, then the floorplan check and its bad case.
ci-flow: $(PLACE_DIR)/global.odb check-floorplan check-floorplan-bad check-power-sources
	grep -q "^FLOW CHECK PASS" $(PLACE_DIR)/global_place.log
	! grep -E "STA-[0-9]+\] .* not found" $(FLOORPLAN_DIR)/floorplan.log $(PLACE_DIR)/global_place.log

# IR-drop feed points at both ends of every met5 strap, as the signoff configuration must list them.
$(FLOORPLAN_DIR)/power_sources.toml: $(FLOORPLAN_DIR)/$(TOP).odb scripts/power_sources.tcl
	DEF_FILE=$(FLOORPLAN_DIR)/$(TOP).def SOURCES_OUT=$@ $(PNR) scripts/power_sources.tcl > $(FLOORPLAN_DIR)/power_sources.log 2>&1

POWER_TOML ?= signoff/$(TOP).power.toml

check-power-sources: $(FLOORPLAN_DIR)/power_sources.toml
	sed -n '/^\[power\]/,$$p' $(POWER_TOML) | diff -q - $< > /dev/null \
	    || { echo "$(POWER_TOML) lists other power sources than $<"; exit 1; }

# POWER BREAKDOWN
# Sign-off's per-instance power on a final layout, grouped by unit and by cell class for the next release's
# plan. Release 1.3 runs the same target with these variables on build/v1.3 and build/signoff/v1.3.
POWER_RELEASE ?= 1.2
POWER_DIR ?= $(BUILD)/signoff/v1.2/power
POWER_REPORT ?= $(BUILD)/signoff/v1.2/report.json
POWER_ACTIVITY ?= $(dir $(POWER_REPORT))activity/activity.tcl
POWER_NETLIST ?= $(BUILD)/v1.2/final/$(TOP).v
POWER_BREAKDOWN ?= $(BUILD)/v1.2/power_breakdown.rst
POWER_NOTE ?= Generated by scripts/power_breakdown.py (make power-breakdown-1.2) from release 1.2's final layout, R28, \
              as measured by sign-off in run R32.
POWER_ARGUMENTS = --report $(POWER_REPORT) --netlist $(POWER_NETLIST) --activity $(POWER_ACTIVITY) \
                  $(foreach lib,$(SLOW_LIB) $(MACRO_LIBS),--lib $(lib)) --release $(POWER_RELEASE)

power-breakdown-1.2: $(MACRO_LIBS) scripts/power_breakdown.py scripts/netlist.py
	@mkdir -p $(dir $(POWER_BREAKDOWN))
	python3 scripts/power_breakdown.py --table $(POWER_DIR)/instances.tsv $(POWER_ARGUMENTS) --note "$(POWER_NOTE)" \
	    -o $(POWER_BREAKDOWN)

power-breakdown-1.3:
	$(MAKE) --no-print-directory power-breakdown-1.2 POWER_RELEASE=1.3 POWER_DIR=$(BUILD)/signoff/v1.3/power \
	    POWER_REPORT=$(BUILD)/signoff/v1.3/report.json POWER_NETLIST=$(V13_DIR)/final/$(TOP).v \
	    POWER_BREAKDOWN=$(V13_DIR)/power_breakdown.rst \
	    POWER_NOTE="Generated by scripts/power_breakdown.py (make power-breakdown-1.3) from release 1.3's final layout, R33, as measured by sign-off."

# A copy of the table cut in the middle of a row, and one that ends on a whole row, must both fail.
check-power-breakdown-bad: $(MACRO_LIBS) scripts/power_breakdown.py scripts/netlist.py tests/cases/power_table_bad.py
	@mkdir -p $(BUILD)/power_bad
	for fault in cut short; do \
	    python3 tests/cases/power_table_bad.py $$fault $(POWER_DIR)/instances.tsv $(BUILD)/power_bad/$$fault.tsv || exit 1; \
	    ! python3 scripts/power_breakdown.py --table $(BUILD)/power_bad/$$fault.tsv $(POWER_ARGUMENTS) \
	        -o $(BUILD)/power_bad/$$fault.rst > $(BUILD)/power_bad/$$fault.log 2>&1 || exit 1; \
	    tail -1 $(BUILD)/power_bad/$$fault.log; \
	done
	grep -q "^POWER BREAKDOWN FAIL .*cannot parse" $(BUILD)/power_bad/cut.log
	grep -q "^POWER BREAKDOWN FAIL .*have no row in the table" $(BUILD)/power_bad/short.log
	@echo "power breakdown fails on both truncated tables, as expected"

equiv: $(PLACE_DIR)/global.odb
	$(call run_equivalence,$(PLACE_DIR)/global.odb)

# The synthesized netlist and the final layout's netlist, each in a folder of its own
equiv-synth: private EQUIV_DIR = $(LAYOUT_BUILD)/equiv_synth
equiv-synth: $(LAYOUT_NETLIST)
	$(call run_equivalence,)

equiv-final: private EQUIV_DIR = $(LAYOUT_BUILD)/equiv_final
equiv-final: $(FINAL_DIR)/$(TOP).odb
	$(call run_equivalence,$(FINAL_DIR)/$(TOP).odb)

# A copy of the final netlist in which the first clock gate copy takes its enable from another bank's
# gate must stop the proof where the copies are merged, on that copy's GATE alone.
.PHONY: equiv-final-bad equiv-final-bad-proof
EQUIV_BAD_NETLIST = $(LAYOUT_BUILD)/equiv_final_bad.v
equiv-final-bad: $(FINAL_DIR)/$(TOP).v scripts/merge_gate_copies.py scripts/netlist.py tests/cases/netlist_bad.py
	python3 tests/cases/netlist_bad.py gate-copy-enable $(FINAL_DIR)/$(TOP).v $(EQUIV_BAD_NETLIST) > $(EQUIV_BAD_NETLIST:.v=.txt)
	cat $(EQUIV_BAD_NETLIST:.v=.txt)
	! $(MAKE) --no-print-directory equiv-final-bad-proof LAYOUT_NETLIST=$(EQUIV_BAD_NETLIST)
	copy=$$(sed -n 's/^gate-copy-enable: \([^ ]*\) .*/\1/p' $(EQUIV_BAD_NETLIST:.v=.txt)); \
	    grep "^GATE COPIES FAIL $$copy: GATE from" $(LAYOUT_BUILD)/equiv_final_bad/gate_copies.log \
	    && test "$$(grep -c '^GATE COPIES FAIL [^:]*:' $(LAYOUT_BUILD)/equiv_final_bad/gate_copies.log)" -eq 1
	@echo "proof stops on the gate copy with another bank's enable, as expected"

equiv-final-bad-proof: private EQUIV_DIR = $(LAYOUT_BUILD)/equiv_final_bad
equiv-final-bad-proof:
	$(call run_equivalence,)

# METAL REVISION FIELD
# Each revision tie's net must reach the read register of its ID bit in the routed netlist, on the pin
# that METAL_REV_PINS names (LO for a bit it leaves out). A copy with every load of those nets tied to the
# constant, as if the field had been folded, must fail on all eight, and a copy with bit 0 on the other
# pin on bit 0 alone.
METAL_REV_PIN_OPTION = $(if $(METAL_REV_PINS),--pins $(METAL_REV_PINS))
check-metal-rev: $(VERIF_NETLIST) $(MACRO_LIBS) scripts/check_metal_rev.py scripts/netlist.py tests/cases/netlist_bad.py
	python3 scripts/check_metal_rev.py $(VERIF_NETLIST) $(VERIF_LIBS) $(METAL_REV_PIN_OPTION)
	@mkdir -p $(VERIF_DIR)/metal_rev
	python3 tests/cases/netlist_bad.py metal-rev-fold $(VERIF_NETLIST) $(VERIF_DIR)/metal_rev/folded.v $(METAL_REV_PINS)
	! python3 scripts/check_metal_rev.py $(VERIF_DIR)/metal_rev/folded.v $(VERIF_LIBS) $(METAL_REV_PIN_OPTION) \
	    > $(VERIF_DIR)/metal_rev/folded.log
	tail -1 $(VERIF_DIR)/metal_rev/folded.log
	test "$$(grep -c '^METAL REV FAIL bit' $(VERIF_DIR)/metal_rev/folded.log)" -eq 8
	python3 tests/cases/netlist_bad.py metal-rev-swap $(VERIF_NETLIST) $(VERIF_DIR)/metal_rev/swapped.v 0
	! python3 scripts/check_metal_rev.py $(VERIF_DIR)/metal_rev/swapped.v $(VERIF_LIBS) $(METAL_REV_PIN_OPTION) \
	    > $(VERIF_DIR)/metal_rev/swapped.log
	test "$$(grep '^METAL REV FAIL bit' $(VERIF_DIR)/metal_rev/swapped.log | cut -d: -f1)" = "METAL REV FAIL bit 0"
	@echo "revision check fails on the folded field and on bit 0 on the other pin, as expected"

clean:
	rm -rf $(BUILD)/kit $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(EQUIV_DIR) $(CTS_DIR) $(ROUTE_DIR) $(REPAIR_DIR) \
	    $(FINAL_DIR) $(VIEWS_DIR)

# Nets that must cross the lower weight row, the weight channel and the south area, for the channel
# sizes in the floorplan documents.
channel-demand: $(PLACE_DIR)/detailed.odb scripts/channel_demand.tcl
	DEF_FILE=$(PLACE_DIR)/detailed.def $(PNR) scripts/channel_demand.tcl > $(PLACE_DIR)/channel_demand.log 2>&1 \
	    || { tail -5 $(PLACE_DIR)/channel_demand.log; exit 1; }
	grep "^DEMAND" $(PLACE_DIR)/channel_demand.log

# RELEASE 1.3 AT 90 MHZ
# Release 1.3's final layout timed at ss with its slow parasitics and the derates of the constraints,
# with clk_smp at 11.111 ns and every crossing bound that reaches clk_smp at most that, in both modes,
# and in functional mode at 13.333 ns beside it. The worst endpoints are sorted into units and kinds.
# SPEED_GRADE_SPEF names other parasitics of the same layout, such as sign-off's own extraction.
SPEED_GRADE_LAYOUT ?= $(V13_DIR)/final
SPEED_GRADE_SPEF ?= $(SPEED_GRADE_LAYOUT)/$(TOP)_slow.spef
SPEED_GRADE_DIR ?= $(V13_DIR)/timing_90mhz
SPEED_GRADE_PATHS := 500
speed_grade_timing = MODE=$(1) SMP_PERIOD=$(2) OUT_DIR=$(SPEED_GRADE_DIR)/$(3) DB_IN=$(SPEED_GRADE_LAYOUT)/$(TOP).odb \
	SPEF=$(SPEED_GRADE_SPEF) PATH_COUNT=$(SPEED_GRADE_PATHS) $(PNR) scripts/speed_grade_timing.tcl \
	> $(SPEED_GRADE_DIR)/$(3).log 2>&1 || { tail -20 $(SPEED_GRADE_DIR)/$(3).log; exit 1; }
path_kinds = python3 scripts/path_kinds.py --report $(1) --wires $(2)/path_wires.tsv --endpoints $(2)/endpoints.tsv \
	--count $(SPEED_GRADE_PATHS) -o $(3).txt --paths $(3).tsv

.PHONY: timing-1.3-90mhz timing-1.3-90mhz-bad
timing-1.3-90mhz: $(MACRO_LEFS) $(MACRO_LIBS) scripts/speed_grade_timing.tcl scripts/path_kinds.py $(SDC_FILES)
	@test -s $(SPEED_GRADE_LAYOUT)/$(TOP).odb || { echo "no layout in $(SPEED_GRADE_LAYOUT)"; exit 1; }
	@test -s $(SPEED_GRADE_SPEF) || { echo "no parasitics at $(SPEED_GRADE_SPEF)"; exit 1; }
	@mkdir -p $(SPEED_GRADE_DIR)
	$(call speed_grade_timing,func,11.111,func)
	$(call speed_grade_timing,shift,11.111,shift)
	$(call speed_grade_timing,func,13.333,func_13333)
	$(call path_kinds,$(SPEED_GRADE_DIR)/func/worst.rpt,$(SPEED_GRADE_DIR)/func,$(SPEED_GRADE_DIR)/func/kinds)
	$(call path_kinds,$(SPEED_GRADE_DIR)/func_13333/worst.rpt,$(SPEED_GRADE_DIR)/func_13333,$(SPEED_GRADE_DIR)/func_13333/kinds)
	cat $(SPEED_GRADE_DIR)/func/constraints.txt
	for run in func shift func_13333; do cat $(SPEED_GRADE_DIR)/$$run/summary.txt; done
	sed -n '/^Every timed endpoint/,/^Worst [0-9]* paths/p' $(SPEED_GRADE_DIR)/func/kinds.txt

# Copies of the worst paths with one cell delay grown, an endpoint in no unit and a line cut in half
# must each fail the sorting, for that reason.
timing-1.3-90mhz-bad: timing-1.3-90mhz tests/cases/timing_report_bad.py
	@mkdir -p $(SPEED_GRADE_DIR)/bad
	for fault in delay unit cut; do \
	    python3 tests/cases/timing_report_bad.py $$fault $(SPEED_GRADE_DIR)/func/worst.rpt $(SPEED_GRADE_DIR)/bad/$$fault.rpt \
	        || exit 1; \
	    ! $(call path_kinds,$(SPEED_GRADE_DIR)/bad/$$fault.rpt,$(SPEED_GRADE_DIR)/func,$(SPEED_GRADE_DIR)/bad/$$fault) \
	        > $(SPEED_GRADE_DIR)/bad/$$fault.log || exit 1; \
	    cat $(SPEED_GRADE_DIR)/bad/$$fault.log; \
	done
	grep -q "^PATH KINDS FAIL .*: does not add up" $(SPEED_GRADE_DIR)/bad/delay.log
	grep -q "^PATH KINDS FAIL no unit for u_unknown" $(SPEED_GRADE_DIR)/bad/unit.log
	grep -q "^PATH KINDS FAIL .*: cannot parse" $(SPEED_GRADE_DIR)/bad/cut.log
	@echo "path sorting fails on the grown delay, the unknown unit and the cut line, as expected"
