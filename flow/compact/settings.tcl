# OUTLINE
# Sized from the cells, taps, scan flops and macros of release 1.1 so that global placement reaches 65%.
set core_utilization 0.65
set core_size {2434.32 1738.08}     ;# frozen, 65.0% at global placement
set arrangement_script flow/compact/arrangement.tcl

# MACROS
# Both weight rows face south, the upper one into the channel and the lower one into the band above T
# and the transmit pair. The transmit pair is mirrored and T turned to face the band as well, T with its
# port 0 controls to the east, towards the smp logic (doc/compact.rst).
set weight_channel 100.0
set lower_weight_orient R0
set transmit_orient MX
set tap_orient R180
set weight_access_depth 0.0        ;# um, 0 leaves the lower row's access cells free

# CLOCK TRUNKS
# The bb sinks lie in the band and at the weight rows, so the bb root is searched over the whole core.
set bb_root_region core

# CLOCK TREE
# The two leaf buffers of a tap-bank gate sit beside the gate, which then drives a short wire only, and
# each takes half of the bank. The balance window is wider, since the derivative's skew bound is 0.55 ns.
set bank_leaf_at_gate 1
set bank_leaf_diameter 1000.0
set leaf_balance_window 0.35
