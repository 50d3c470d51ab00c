# CLOCKS
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.0 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# MODE
# Shift mode: the root muxes pass clk_scan to all three trees and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# PORTS
# In shift mode rst_n reaches every reset pin around the synchronizers and is driven by the tester on
# clk_scan, so it is timed like the other inputs.
set timed_inputs [get_ports -filter "direction == input" {afe_* bb_* reg_* pwr_* rst_n scan_in[*]}]
set timed_outputs [all_outputs]
set_load 0.020 $timed_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -max 20.0 $timed_inputs
set_input_delay {*}$outside -min 0.0 $timed_inputs
set_output_delay {*}$outside -max 20.0 $timed_outputs
set_output_delay {*}$outside -min 0.0 $timed_outputs

source [file join [file dirname [info script]] async.sdc]
