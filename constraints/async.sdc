# ASYNCHRONOUS INPUTS
# rst_n asserts at any time and reaches only reset synchronizers, so its delay is bounded and hold is not checked.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# mains_zc comes from outside with no clock and enters a two-flop synchronizer on clk_aon.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports mains_zc]
set_false_path -hold -from [get_ports mains_zc]
