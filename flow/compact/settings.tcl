# OUTLINE
# Sized from the cells, taps, scan flops and macros of release 1.1 at 65%, as the main block's outline was.
set core_utilization 0.65
set core_size {}
set arrangement_script flow/compact/arrangement.tcl

# MACROS
# Weight rows take the full width in the north. T (smp) and the transmit pair (bb) sit below them, both
# mirrored so that their port 0 data pins face the band under the lower weight row.
set weight_channel 140.0
set transmit_orient MX
set tap_orient MX

# CLOCK TRUNKS
set bb_root_region core
