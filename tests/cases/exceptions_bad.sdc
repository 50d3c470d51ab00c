source [file join [file dirname [info script]] ../../constraints/func.sdc]

# WIDENED CROSSING
# The aon-to-smp crossings as one clock pair again, which also reaches the scan paths through lockup latches.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_aon] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_aon] -to [get_clocks clk_smp]

# SAME-CLOCK FALSE PATH
# A hold false path into the FIFO head register with no -from, which also reaches the read pointer paths on clk_bb.
set_false_path -hold -to [get_pins {u_fifo.read_data_q*/D}]
