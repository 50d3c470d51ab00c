# ASYNCHRONOUS INPUTS
# mains_zc comes from outside with no clock and enters a two-flop synchronizer on clk_aon.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports mains_zc] -to [get_pins {u_mains.u_crossing_sync.stage1_q*/D}]
set_false_path -hold -from [get_ports mains_zc] -to [get_pins {u_mains.u_crossing_sync.stage1_q*/D}]
