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
# The job stands in a file of its own, so that a change to it leaves the synthesis stamp alone.
include tools/equiv.mk
