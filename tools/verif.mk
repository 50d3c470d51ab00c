# VERIFICATION CHECKS
# Four-state, scan shift, latency and root gate checks, each with a bad input that must fail.
VERIF_DIR := $(BUILD)/verif
VERIF_NETLIST ?= $(NETLIST)
SCAN_NETLIST ?= $(PLACE_DIR)/global.v
SCAN_CHAINS ?= $(PLACE_DIR)/scan_chains.txt
VERIF_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
VERIF_MODELS := tb/models/sram_activity_pkg.sv $(wildcard tb/models/*.v)
VERIF_LIBS = $(foreach lib,$(SLOW_LIB) $(MACRO_LIBS),--lib $(lib))
GATE_CELL_FILES = +define+FUNCTIONAL +define+UNIT_DELAY= -nospecify $(VERIF_CELLS)/primitives.v $(VERIF_CELLS)/sky130_fd_sc_hd.v
SIM_THREADS ?= 4
SIMULATE = poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --seed 1

.PHONY: check-verif check-x check-x-rtl-starts check-x-bad check-scan check-scan-bad check-latency check-latency-bad \
        check-gate-enable check-gate-enable-bad check-scan-final check-scan-final-bad check-metal-rev-bench \
        check-slot-pairing-bad

check-verif: check-x check-x-bad check-scan check-scan-bad check-latency check-latency-bad \
             check-gate-enable check-gate-enable-bad

# FOUR-STATE
# The RTL instantiates kit cells (clock gates, clock muxes), so both levels read the kit's cell models.
# Each level runs with constant inputs, with random four-state inputs (+random_inputs, one run a seed),
# and from random and all-ones start states of the block's registers and SRAM contents.
X_SEEDS ?= 1 2
X_STARTS ?= random:1 random:2 random:3 1
X_RUNS = constant $(foreach seed,$(X_SEEDS),inputs-$(seed)) $(foreach start,$(X_STARTS),start-$(start))
# From a two-state start the simulator gives an asynchronous reset that starts low no falling edge,
# so the RTL's reset synchronizers keep their start value. Start states therefore run on the netlist,
# whose cell models are level-sensitive, and check-x-rtl-starts keeps the RTL runs as a listed miss.
X_LEVEL_RUNS = $(if $(filter rtl,$(1)),$(filter-out start-%,$(X_RUNS)),$(X_RUNS))

X_LEVELS ?= rtl netlist
X_RTL_FILES ?= $(RTL_FILES)
X_PLUSARGS ?=

check-x-rtl-starts:
	$(MAKE) --no-print-directory check-x X_LEVELS=rtl X_RTL_STARTS=1

check-x: $(X_RTL_FILES) $(VERIF_NETLIST) $(VERIF_MODELS) tb/x_check_tb.sv
	@mkdir -p $(VERIF_DIR)/x
	@status=0; \
	for level in $(X_LEVELS); do \
	    if [ $$level = rtl ]; then design="$(X_RTL_FILES)"; runs="$(if $(X_RTL_STARTS),$(filter start-%,$(X_RUNS)),$(call X_LEVEL_RUNS,rtl))"; \
	    else design="$(VERIF_NETLIST)"; runs="$(X_RUNS)"; fi; \
	    for run in $$runs; do \
	        case $$run in \
	            inputs-*) options="+random_inputs +seed=$${run#inputs-}" ;; \
	            start-*) options="--two-state=$${run#start-} --two-state-module $(TOP)" ;; \
	            *) options="" ;; \
	        esac; \
	        options="$$options $(X_PLUSARGS)"; \
	        log=$(VERIF_DIR)/x/$$level-$$(echo $$run | tr : -).log; \
	        $(SIMULATE) --top x_check_tb $(GATE_CELL_FILES) $$design $(VERIF_MODELS) tb/x_check_tb.sv $$options \
	            > $$log 2>&1; result=$$?; \
	        if [ $$result -eq 0 ] && grep -q "^X CHECK PASS" $$log; then \
	            echo "pass $$level $$run: $$(grep -o 'X CHECK PASS: [^(]*' $$log | sed 's/X CHECK PASS: //')"; \
	        else \
	            echo "FAIL $$level $$run, see $$log"; grep -m 4 -E "X FAIL|X CHECK FAIL" $$log; status=1; \
	        fi; \
	    done; \
	done; \
	exit $$status

# The register port's acknowledge flop loses its reset in an RTL copy, and the netlist sees an
# unknown stop request: both runs must fail.
check-x-bad: $(RTL_FILES) $(VERIF_NETLIST) $(VERIF_MODELS) tb/x_check_tb.sv tests/cases/x_check_bad.py
	@mkdir -p $(VERIF_DIR)/x
	python3 tests/cases/x_check_bad.py rtl $(VERIF_DIR)/x/rtl_bad
	! $(SIMULATE) --top x_check_tb $(GATE_CELL_FILES) $(patsubst rtl/%,$(VERIF_DIR)/x/rtl_bad/%,$(RTL_FILES)) \
	    $(VERIF_MODELS) tb/x_check_tb.sv > $(VERIF_DIR)/x/rtl_bad.log 2>&1
	grep "X CHECK FAIL" $(VERIF_DIR)/x/rtl_bad.log
	! $(SIMULATE) --top x_check_tb $(GATE_CELL_FILES) $(VERIF_NETLIST) $(VERIF_MODELS) tb/x_check_tb.sv \
	    +x_stop_request > $(VERIF_DIR)/x/netlist_bad.log 2>&1
	grep "X CHECK FAIL" $(VERIF_DIR)/x/netlist_bad.log
	@echo "four-state check fails on both bad inputs as expected"

# SCAN SHIFT
SCAN_LENGTHS = $(shell awk '{ printf "+length%s=%s ", $$1, $$2 }' $(SCAN_CHAINS))

check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS) $(VERIF_MODELS) tb/scan_shift_tb.sv
	@mkdir -p $(VERIF_DIR)/scan
	test $$(wc -l < $(SCAN_CHAINS)) -eq 8
	$(SIMULATE) --top scan_shift_tb $(GATE_CELL_FILES) $(SCAN_NETLIST) $(VERIF_MODELS) tb/scan_shift_tb.sv \
	    $(SCAN_LENGTHS) > $(VERIF_DIR)/scan/shift.log 2>&1; status=$$?; grep "SCAN" $(VERIF_DIR)/scan/shift.log | head -20; \
	    test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(VERIF_DIR)/scan/shift.log

# One flip-flop in the middle of chain 3 has its scan input tied low.
check-scan-bad: $(SCAN_NETLIST) $(SCAN_CHAINS) $(VERIF_MODELS) tb/scan_shift_tb.sv tests/cases/netlist_bad.py
	@mkdir -p $(VERIF_DIR)/scan
	python3 tests/cases/netlist_bad.py scan-cut $(SCAN_NETLIST) $(VERIF_DIR)/scan/cut.v $(SCAN_CHAINS)
	! $(SIMULATE) --top scan_shift_tb $(GATE_CELL_FILES) $(VERIF_DIR)/scan/cut.v $(VERIF_MODELS) tb/scan_shift_tb.sv \
	    $(SCAN_LENGTHS) > $(VERIF_DIR)/scan/cut.log 2>&1
	grep -q "SCAN FAIL chain 3" $(VERIF_DIR)/scan/cut.log
	! grep "SCAN FAIL chain [0-24-7]" $(VERIF_DIR)/scan/cut.log
	@echo "scan shift check fails on chain 3 alone, as expected"

# SCAN SHIFT ON THE ROUTED NETLIST
# Hold repair and the ECO put buffers, inverter pairs and delay cells into the chains after the stitch,
# so the chains of the routed netlist are traced from each scan_out back to its scan_in and compared
# with the stitched ones before the shift runs with their lengths.
FINAL_SCAN_NETLIST ?= $(LAYOUT_DIR)/$(TOP).v
FINAL_SCAN_DIR := $(VERIF_DIR)/final
FINAL_SCAN_CHAINS := $(FINAL_SCAN_DIR)/scan_chains.txt
FINAL_SCAN = SCAN_NETLIST=$(FINAL_SCAN_NETLIST) SCAN_CHAINS=$(FINAL_SCAN_CHAINS) VERIF_DIR=$(FINAL_SCAN_DIR)

$(FINAL_SCAN_CHAINS): $(FINAL_SCAN_NETLIST) $(SCAN_CHAINS) $(MACRO_LIBS) scripts/scan_chains.py scripts/netlist.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $< $(VERIF_LIBS) --placed $(SCAN_CHAINS) -o $@ > $(FINAL_SCAN_DIR)/chains.log; \
	    status=$$?; cat $(FINAL_SCAN_DIR)/chains.log; exit $$status

check-scan-final: $(FINAL_SCAN_CHAINS)
	$(MAKE) --no-print-directory check-scan $(FINAL_SCAN)

# The cut of chain 3 must fail the trace and the shift, and a length one flop too long must fail the shift.
check-scan-final-bad: $(FINAL_SCAN_CHAINS)
	$(MAKE) --no-print-directory check-scan-bad $(FINAL_SCAN)
	! python3 scripts/scan_chains.py $(FINAL_SCAN_DIR)/scan/cut.v $(VERIF_LIBS) --placed $(SCAN_CHAINS) \
	    -o $(FINAL_SCAN_DIR)/cut_chains.txt > $(FINAL_SCAN_DIR)/cut_chains.log
	grep "^SCAN CHAINS FAIL: chain 3 is broken" $(FINAL_SCAN_DIR)/cut_chains.log
	awk '$$1 == 5 { $$2 = $$2 + 1 } { print }' $(FINAL_SCAN_CHAINS) > $(FINAL_SCAN_DIR)/long_chains.txt
	! $(SIMULATE) --top scan_shift_tb $(GATE_CELL_FILES) $(FINAL_SCAN_NETLIST) $(VERIF_MODELS) tb/scan_shift_tb.sv \
	    $$(awk '{ printf "+length%s=%s ", $$1, $$2 }' $(FINAL_SCAN_DIR)/long_chains.txt) > $(FINAL_SCAN_DIR)/long.log 2>&1
	grep -m 1 "SCAN FAIL chain 5" $(FINAL_SCAN_DIR)/long.log
	! grep "SCAN FAIL chain [0-46-7]" $(FINAL_SCAN_DIR)/long.log
	@echo "scan checks of the routed netlist fail on the cut chain and on the wrong length, as expected"

# LATENCY
LATENCY_TAPS := u_smp.u_tap_bank.*.tap_q[*]*

check-latency: $(VERIF_NETLIST) $(MACRO_LIBS) scripts/check_latency.py scripts/netlist.py
	python3 scripts/check_latency.py $(VERIF_NETLIST) $(VERIF_LIBS) --from afe_adc_word --to '$(LATENCY_TAPS)' --limit 6
	python3 scripts/check_latency.py $(VERIF_NETLIST) $(VERIF_LIBS) --from afe_adc_strobe --to '$(LATENCY_TAPS)' --limit 6

# Three extra register stages behind afe_adc_word must take every tap past the limit.
check-latency-bad: $(VERIF_NETLIST) $(MACRO_LIBS) scripts/check_latency.py scripts/netlist.py tests/cases/netlist_bad.py
	@mkdir -p $(VERIF_DIR)/latency
	python3 tests/cases/netlist_bad.py adc-delay $(VERIF_NETLIST) $(VERIF_DIR)/latency/late.v
	! python3 scripts/check_latency.py $(VERIF_DIR)/latency/late.v $(VERIF_LIBS) --from afe_adc_word \
	    --to '$(LATENCY_TAPS)' --limit 6 > $(VERIF_DIR)/latency/late.log
	tail -2 $(VERIF_DIR)/latency/late.log
	grep -q "^LATENCY FAIL: 60 words" $(VERIF_DIR)/latency/late.log

# ROOT GATE ENABLES
ROOT_GATES := --gate 'u_smp_root_gate*' --gate 'u_bb_root_gate*'

check-gate-enable: $(VERIF_NETLIST) $(MACRO_LIBS) scripts/check_gate_enable.py scripts/netlist.py
	python3 scripts/check_gate_enable.py $(VERIF_NETLIST) $(VERIF_LIBS) $(ROOT_GATES)
	if [ -f $(SCAN_NETLIST) ]; then python3 scripts/check_gate_enable.py $(SCAN_NETLIST) $(VERIF_LIBS) $(ROOT_GATES); fi

# The smp gate synchronizer is reset by the smp domain reset instead of the power-on reset.
check-gate-enable-bad: $(VERIF_NETLIST) $(MACRO_LIBS) scripts/check_gate_enable.py scripts/netlist.py tests/cases/netlist_bad.py
	@mkdir -p $(VERIF_DIR)/gate_enable
	python3 tests/cases/netlist_bad.py gate-reset $(VERIF_NETLIST) $(VERIF_DIR)/gate_enable/domain_reset.v
	! python3 scripts/check_gate_enable.py $(VERIF_DIR)/gate_enable/domain_reset.v $(VERIF_LIBS) $(ROOT_GATES) \
	    > $(VERIF_DIR)/gate_enable/domain_reset.log
	grep "^FAIL u_smp_gate_sync.stage2_q.*not power-on only" $(VERIF_DIR)/gate_enable/domain_reset.log
	! grep -q "^FAIL u_bb" $(VERIF_DIR)/gate_enable/domain_reset.log

# METAL REVISION
# A copy of the netlist with METAL_REV bit 0 moved from its tie cell's LO pin to HI, as the first metal-only
# revision makes it. The windows run reads ID first within a microsecond of reset. At the default the bench
# must fail on the ID checks alone, reading METAL_REV 1, and with +metal_rev=1 it must pass.
BENCH_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
METAL_REV_DIR = $(VERIF_DIR)/metal_rev
METAL_REV_RUN := +test=windows +seed=6

check-metal-rev-bench: $(VERIF_NETLIST) $(BENCH_FILES) tests/cases/metal_revision.py
	@mkdir -p $(METAL_REV_DIR)
	python3 tests/cases/metal_revision.py $(VERIF_NETLIST) $(METAL_REV_DIR)/revision_1.v 0
	$(SIMULATE) --top fordyce_ec_tb $(GATE_CELL_FILES) $(METAL_REV_DIR)/revision_1.v $(BENCH_FILES) $(METAL_REV_RUN) \
	    > $(METAL_REV_DIR)/default.log 2>&1; status=$$?; \
	    grep -m 4 -E "^ERROR|ProcAssertFail|^BENCH" $(METAL_REV_DIR)/default.log; \
	    test $$status -eq 0 && grep -qx "BENCH FAIL" $(METAL_REV_DIR)/default.log
	grep -q "^ERROR [^:]*: ID reads ec0101" $(METAL_REV_DIR)/default.log
	! grep "^ERROR" $(METAL_REV_DIR)/default.log | grep -vE "^ERROR [^:]*: ID( reads|:| after)"
	$(SIMULATE) --top fordyce_ec_tb $(GATE_CELL_FILES) $(METAL_REV_DIR)/revision_1.v $(BENCH_FILES) $(METAL_REV_RUN) \
	    +metal_rev=1 > $(METAL_REV_DIR)/revision_1.log 2>&1; status=$$?; \
	    grep -m 4 -E "^ERROR|ProcAssertFail|^BENCH" $(METAL_REV_DIR)/revision_1.log; \
	    test $$status -eq 0 && grep -qx "BENCH PASS" $(METAL_REV_DIR)/revision_1.log
	@echo "bench fails on ID with METAL_REV 1 at the default and passes with +metal_rev=1, as expected"

# SLOT PAIRING ON RELEASE 1.2
# Release 1.2.1's directed slot pairing run on release 1.2's routed netlist, at release 1.2's METAL_REV,
# must fail on output bins, since release 1.2 leaves the overrun and the lag undefined.
PAIRING_DIR = $(VERIF_DIR)/slot_pairing_1v2
PAIRING_RUN := +test=slot_pairing +seed=13 +limit_us=6000

check-slot-pairing-bad: $(PAIRING_NETLIST) $(BENCH_FILES)
	@mkdir -p $(PAIRING_DIR)
	$(SIMULATE) --top fordyce_ec_tb $(GATE_CELL_FILES) $(PAIRING_NETLIST) $(BENCH_FILES) $(PAIRING_RUN) +metal_rev=0 \
	    > $(PAIRING_DIR)/run.log 2>&1; status=$$?; \
	    grep -m 4 -E "^ERROR|^BENCH" $(PAIRING_DIR)/run.log; \
	    test $$status -eq 0 && grep -qx "BENCH FAIL" $(PAIRING_DIR)/run.log
	grep -q "^ERROR [^:]*: output bin of symbol" $(PAIRING_DIR)/run.log
	! grep "^ERROR" $(PAIRING_DIR)/run.log | grep -E "^ERROR [^:]*: ID"
	@echo "the slot pairing run fails on release 1.2's routed netlist, as expected"
