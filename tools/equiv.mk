comma := ,
space := $(subst ,, )
EQUIV_LIBS = $(SLOW_LIB) $(MACRO_LIBS)
EQUIV_BUDGET_S ?= 1200

# The reference leaves out scan_out, which only the scan stitch drives, and the check holds scan_en low.
# Where the reference holds x (an index past the end of a word, say), any netlist value passes there.
# Copies of a clock gate that the clock tree adds are merged back into their original before the proof,
# and the step stops on any copy whose cell type or inputs after buffers differ from the original's.
define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(EQUIV_RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	$(if $(1),DB_IN=$(1),NETLIST=$(LAYOUT_NETLIST)) NETLIST_OUT=$(EQUIV_DIR)/layout.v $(PNR) flow/equiv_netlist.tcl \
	    > $(EQUIV_DIR)/netlist.log 2>&1
	python3 scripts/merge_gate_copies.py $(EQUIV_DIR)/layout.v $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    -o $(EQUIV_DIR)/in/netlist.v > $(EQUIV_DIR)/gate_copies.log 2>&1 \
	    || { tail -5 $(EQUIV_DIR)/gate_copies.log; exit 1; }
	tail -1 $(EQUIV_DIR)/gate_copies.log
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "control_rule: off"; \
	  echo "clock: [clk_smp, clk_bb, clk_aon, clk_scan]"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; } > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > equivalence.log 2>&1 \
	    || { tail -3 equivalence.log; exit 1; }
endef
