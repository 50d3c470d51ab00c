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

# RESET
# rst_n asserts at any time and releases through each domain's reset synchronizers, so its delay to them
# is bounded and removal is not checked. Behind the synchronizers every reset pin is timed on its clock.
set reset_synchronizers [get_pins {*_sync.stages_q*/RESET_B}]
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_n] -to $reset_synchronizers
set_false_path -hold -from [get_ports rst_n] -to $reset_synchronizers

# CROSSINGS
# Exceptions between the clocks reach only synchronizer first stages, the FIFO head register and what loads
# a mailbox word. Every other path between the clocks is timed, apart from the scan paths below.

# INTO CLK_SMP
set smp_synchronizers [get_pins {u_smp_gate_sync.stage1_q*/D u_smp_stop_sync.stage1_q*/D
                                 u_smp_mailbox.u_request_sync.stage1_q*/D u_fifo.u_read_pointer_sync.stage1_q*/D
                                 u_smp_reset_sync.stages_q*/RESET_B}]
# Gate enable, stop request, request toggle, Gray read pointer and sequencer reset enter synchronizers.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks {clk_bb clk_aon}] -to $smp_synchronizers
set_false_path -hold -from [get_clocks {clk_bb clk_aon}] -to $smp_synchronizers
# Request words are held from before the request toggle until the acknowledge, and smp uses them only in between.
set_max_delay 13.333 -ignore_clock_latency -from [get_cells {u_smp_mailbox.request_q*}] -to [get_clocks clk_smp]
set_false_path -hold -from [get_cells {u_smp_mailbox.request_q*}] -to [get_clocks clk_smp]

# INTO CLK_BB
set bb_synchronizers [get_pins {u_bb_gate_sync.stage1_q*/D u_bb_stop_sync.stage1_q*/D u_bb_ready_sync.stage1_q*/D
                                u_bb_mailbox.u_request_sync.stage1_q*/D u_fifo.u_write_pointer_sync.stage1_q*/D
                                u_bb_reset_sync.stages_q*/RESET_B}]
# Gate enable, stop request, ready flag, request toggle, Gray write pointer and sequencer reset enter synchronizers.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks {clk_smp clk_aon}] -to $bb_synchronizers
set_false_path -hold -from [get_clocks {clk_smp clk_aon}] -to $bb_synchronizers
# Request words are held in the same way, and bb loads them into its registers and the window ports of W and X.
set_max_delay 13.333 -ignore_clock_latency -from [get_cells {u_bb_mailbox.request_q*}] -to [get_clocks clk_bb]
set_false_path -hold -from [get_cells {u_bb_mailbox.request_q*}] -to [get_clocks clk_bb]
# The head register reads a storage word only behind the synchronized write pointer.
set fifo_storage [get_cells {u_fifo.storage_q*}]
set fifo_head [get_pins {u_fifo.read_data_q*/D}]
set_max_delay 13.333 -ignore_clock_latency -from $fifo_storage -to $fifo_head
set_false_path -hold -from $fifo_storage -to $fifo_head

# INTO CLK_AON
set aon_synchronizers [get_pins {u_idle_sync.stage1_q*/D u_running_sync.stage1_q*/D
                                 u_smp_mailbox.u_acknowledge_sync.stage1_q*/D u_bb_mailbox.u_acknowledge_sync.stage1_q*/D}]
# Idle flags, domain reset states and acknowledge toggles enter synchronizers.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks {clk_smp clk_bb}] -to $aon_synchronizers
set_false_path -hold -from [get_clocks {clk_smp clk_bb}] -to $aon_synchronizers
# Response words are held from before the acknowledge toggle until the next request, and aon loads them on done.
set responses [get_cells {u_smp_mailbox.response_q* u_bb_mailbox.response_q*}]
set_max_delay 13.333 -ignore_clock_latency -from $responses -to [get_clocks clk_aon]
set_false_path -hold -from $responses -to [get_clocks clk_aon]

# SCAN PATHS
# With scan_en held low no flop takes its scan input, so the lockup latches that hand scan data from
# one tree to the next reach nothing that is used in this mode. Their paths are bounded like the
# other crossings, and shift mode times them on clk_scan. The latches appear only once the chains are
# stitched after global placement.
set lockup_latches [get_cells -quiet {scan_lockup_*}]
if {[llength $lockup_latches]} {
    set_max_delay 13.333 -ignore_clock_latency -from $lockup_latches
    set_false_path -hold -from $lockup_latches
}

source [file join [file dirname [info script]] async.sdc]
