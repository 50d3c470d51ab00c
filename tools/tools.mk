# SYNTHESIS
define run_synthesis
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log || true
endef

# PLACE AND ROUTE
PNR = laypnr -exit -no_splash -threads $(THREADS)

# laypnr's detailed router cures antenna violations with new diodes or buffers in place of fill, which a
# metal-only revision cannot take, unless told to leave them to the caller.
export METAL_ROUTE_OPTIONS := -skip_antennas

# EQUIVALENCE
comma := ,
space := $(subst ,, )
# The reference leaves out scan_out, which only the scan stitch drives, and the check holds scan_en low.
# Where the reference holds x (an index past the end of a word, say), any netlist value passes there.
define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIB) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(EQUIV_RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	$(if $(1),DB_IN=$(1),NETLIST=$(LAYOUT_NETLIST)) NETLIST_OUT=$(EQUIV_DIR)/in/netlist.v $(PNR) flow/equiv_netlist.tcl \
	    > $(EQUIV_DIR)/netlist.log 2>&1
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB) $(MACRO_LIBS),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "control_rule: off"; \
	  echo "clock: [clk_smp, clk_bb, clk_aon, clk_scan]"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3000"; } > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > equivalence.log 2>&1 \
	    || { tail -3 $(EQUIV_DIR)/equivalence.log; exit 1; }
endef
