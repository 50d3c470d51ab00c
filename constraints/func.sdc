# CLOCKS
create_clock -name clk_smp -period 13.333 [get_ports clk_smp]
create_clock -name clk_bb -period 20.0 [get_ports clk_bb]
create_clock -name clk_aon -period 40.0 [get_ports clk_aon]
set_clock_uncertainty -setup 0.4 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.6 [get_clocks clk_bb]
set_clock_uncertainty -setup 1.0 [get_clocks clk_aon]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_smp clk_bb clk_aon}]

# MODE
# Functional mode: the root muxes pass the functional clocks and every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# AFE INTERFACE
set afe_inputs [get_ports {afe_tx_word[*] afe_tx_strobe afe_adc_word[*] afe_adc_strobe}]
set afe_outputs [get_ports {afe_rep_word[*] afe_rep_strobe}]
set_load 0.030 $afe_outputs

# BASEBAND INTERFACE
set bb_inputs [get_ports {bb_smp_ready bb_bin_in_re[*] bb_bin_in_im[*] bb_bin_in_last bb_bin_in_valid
                          bb_bin_out_ready bb_tone_data[*] bb_tone_last bb_tone_valid}]
set bb_outputs [get_ports {bb_smp_data[*] bb_smp_valid bb_bin_in_ready bb_bin_out_re[*] bb_bin_out_im[*]
                           bb_bin_out_last bb_bin_out_valid bb_tone_ready}]
set_load 0.010 $bb_outputs

# REGISTER PORT AND HANDSHAKES
set aon_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] pwr_smp_stop_req pwr_smp_clk_good
                           pwr_bb_stop_req pwr_bb_clk_good}]
set aon_outputs [get_ports {reg_ack reg_error reg_rdata[*] pwr_smp_stopped pwr_bb_stopped}]
set_load 0.020 [concat $aon_outputs [get_ports {scan_out[*]}]]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 7.3 $afe_inputs
set_input_delay {*}$outside -min 0.0 $afe_inputs
set_output_delay {*}$outside -max 6.7 $afe_outputs
set_output_delay {*}$outside -min 0.0 $afe_outputs

set outside [at_mean_arrival clk_bb]
set_input_delay {*}$outside -max 8.0 $bb_inputs
set_input_delay {*}$outside -min 0.0 $bb_inputs
set_output_delay {*}$outside -max 8.0 $bb_outputs
set_output_delay {*}$outside -min 0.0 $bb_outputs

set outside [at_mean_arrival clk_aon]
set_input_delay {*}$outside -max 16.0 $aon_inputs
set_input_delay {*}$outside -min 0.0 $aon_inputs
set_output_delay {*}$outside -max 16.0 $aon_outputs
set_output_delay {*}$outside -min 0.0 $aon_outputs

# Every scan chain starts and ends on a clk_aon register, so the scan ports get half of that period.
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# CROSSINGS
# Samples cross from clk_smp to clk_bb through a Gray-pointer FIFO, so only the path delay is bounded.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_bb]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_bb]
# The clk_bb side returns FIFO pointers and flags through synchronizers.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_bb] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_bb] -to [get_clocks clk_smp]
# Mailboxes and synchronizers carry register accesses, configuration and gate enables out of clk_aon.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_aon] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_aon] -to [get_clocks clk_smp]
# Mailboxes and synchronizers carry register accesses, configuration and gate enables out of clk_aon.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_aon] -to [get_clocks clk_bb]
set_false_path -hold -from [get_clocks clk_aon] -to [get_clocks clk_bb]
# Status, idle flags and mailbox acknowledges return to clk_aon through synchronizers.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_aon]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_aon]
# Status, idle flags and mailbox acknowledges return to clk_aon through synchronizers.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_bb] -to [get_clocks clk_aon]
set_false_path -hold -from [get_clocks clk_bb] -to [get_clocks clk_aon]

source [file join [file dirname [info script]] async.sdc]
