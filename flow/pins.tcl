# PIN PLACEMENT
# AFE pins face the smp logic on the west edge, beside T, baseband pins the tone canceller on the east edge,
# and the register port, handshakes and test pins the aon logic on the south edge.
proc place_ports {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [to_um [$die xMax]]
    set height [to_um [$die yMax]]
    set lower_row [lindex [macros_of sky130_sram_2kbyte_1rw1r_32x512_8] 3]
    set west_bottom [expr {0.30 * $height}]
    set west_top [expr {0.75 * $height}]
    set east_bottom [expr {0.10 * $height}]
    set east_top [expr {[to_um [[$lower_row getBBox] yMin]] - 40}]

    set afe {afe_tx_word[*] afe_tx_strobe afe_adc_word[*] afe_adc_strobe afe_rep_word[*] afe_rep_strobe}
    set_io_pin_constraint -region [format "left:%.1f-%.1f" $west_bottom $west_top] -pin_names [concat clk_smp $afe]
    set_io_pin_constraint -group -order -pin_names $afe

    set bb {bb_smp_data[*] bb_smp_valid bb_smp_ready bb_bin_in_re[*] bb_bin_in_im[*] bb_bin_in_last bb_bin_in_valid bb_bin_in_ready
            clk_bb bb_bin_out_re[*] bb_bin_out_im[*] bb_bin_out_last bb_bin_out_valid bb_bin_out_ready
            bb_tone_data[*] bb_tone_last bb_tone_valid bb_tone_ready}
    set_io_pin_constraint -region [format "right:%.1f-%.1f" $east_bottom $east_top] -pin_names $bb
    set_io_pin_constraint -group -order -pin_names $bb

    set south {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_error reg_rdata[*] clk_aon
               pwr_smp_stop_req pwr_smp_clk_good pwr_smp_stopped pwr_bb_stop_req pwr_bb_clk_good pwr_bb_stopped
               rst_n mains_zc clk_scan test_mode scan_en scan_in[*] scan_out[*]}
    set_io_pin_constraint -region [format "bottom:%.1f-%.1f" [expr {0.25 * $width}] [expr {0.75 * $width}]] -pin_names $south
    set_io_pin_constraint -group -order -pin_names $south

    place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks
}
