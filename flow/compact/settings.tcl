# OUTLINE
# Sized from the cells, taps, scan flops and macros of release 1.1 at 65%, as the main block's outline was.
set core_utilization 0.65
set core_size {}
set arrangement_script flow/compact/arrangement.tcl

# MACROS
# Both weight rows face south, the upper one into the channel and the lower one into the band above T
# and the transmit pair, which are mirrored to face the band as well (doc/compact.rst).
set weight_channel 100.0
set lower_weight_orient R0
set transmit_orient MX
set tap_orient MX

# CLOCK TRUNKS
# The bb sinks lie in the band and at the weight rows, so the bb root is searched over the whole core.
set bb_root_region core

# CLOCK TREE
# One leaf buffer beside each tap-bank gate, so that the gate drives a short wire only, and a wider
# balance window, since the derivative's skew bound is 0.55 ns.
set bank_leaf_sinks 40
set bank_leaf_diameter 1000.0
set leaf_balance_window 0.35
