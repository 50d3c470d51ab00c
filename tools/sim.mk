# SIMULATION
# Every testbench run of design.json in the four-state simulator, with the kit's cell models. A run
# passes on BENCH PASS with exit status 0, since the simulator exits 1 on an error or a failed assertion.
BUILD ?= build
PDK_ROOT ?= /opt/pdk
SIM_DIR ?= $(BUILD)/sim
SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
DESIGN_FIELD = python3 -c "import json; d = json.load(open('design.json')); print($(1))"

.PHONY: sim sim-files
sim-files:
	mkdir -p $(SIM_DIR)
	{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; echo "--timescale 1ns/1ps"; \
	  echo "$(SIM_CELLS)/primitives.v"; echo "$(SIM_CELLS)/sky130_fd_sc_hd.v"; \
	  $(call DESIGN_FIELD,'\n'.join(d['files'] + d['bench']['files'])); } > $(SIM_DIR)/files.f

sim: sim-files
	top=$$($(call DESIGN_FIELD,d['bench']['top'])); \
	period=$$($(call DESIGN_FIELD,d['clocks'][0]['period_ns'])); \
	failed=0; \
	$(call DESIGN_FIELD,'\n'.join(d['bench']['plusargs'])) > $(SIM_DIR)/runs.txt; \
	while read -r run; do \
	  log=$(SIM_DIR)/$$(echo "$$run" | tr -d '+' | tr ' =' ',-').log; \
	  poppy sim -f $(SIM_DIR)/files.f --top $$top --seed $(SIM_SEED) --threads $(SIM_THREADS) $$run +period_ns=$$period \
	      > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log; then echo "pass $$run"; \
	  else echo "FAIL $$run, see $$log"; grep -m 3 -E "^ERROR|ProcAssertFail" $$log; failed=1; fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$failed

# CONFIGURATION WRITES OF SEVERAL FIELDS
# The regions run of release 1.0 with writes that change several fields at once. It fails, since
# release 1.0 takes each field at its own pipeline stage, and stays as the record of that defect.
# Release 1.1 makes these writes in every regions run of its own configuration.
.PHONY: check-config-windows
check-config-windows: sim-files
	poppy sim -f $(SIM_DIR)/files.f --top fordyce_ec_tb --seed $(SIM_SEED) --threads 4 \
	    +test=regions +seed=5 +multi_field_writes > $(SIM_DIR)/config_windows.log 2>&1; \
	    status=$$?; grep -m 3 -E "^ERROR" $(SIM_DIR)/config_windows.log; \
	    test $$status -eq 0 && grep -qx "BENCH PASS" $(SIM_DIR)/config_windows.log
