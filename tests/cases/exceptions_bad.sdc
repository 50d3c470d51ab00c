source [file join [file dirname [info script]] ../../constraints/func.sdc]

# WIDENED EXCEPTION
# The ADC word bound like a crossing, although it enters the port register of a timed interface.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {afe_adc_word[*]}]
set_false_path -hold -from [get_ports {afe_adc_word[*]}]

# SAME-CLOCK FALSE PATH
# A hold false path into the FIFO head register with no -from, which also reaches the read pointer paths on clk_bb.
set_false_path -hold -to [get_pins {u_fifo.read_data_q*/D}]
