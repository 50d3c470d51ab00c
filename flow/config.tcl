# FLOORPLAN
set core_utilization 0.48
set core_aspect 1.4                 ;# width over height
set core_margin 10.0                ;# die edge to core edge, um
set core_size {}                    ;# {width height} in um once the outline is frozen
set macro_edge_clearance 60.0       ;# macro signal pins to a core edge
set macro_spacing 60.0
set weight_channel 140.0            ;# between the two rows of weight SRAMs
set transmit_gap 100.0              ;# lower weight row to the transmit SRAMs
set transmit_centre 0.62            ;# share of the core width
set macro_halo 10.0
set macro_track_pitch 6.9           ;# top edge of every SRAM sits 0.8 um above a multiple
set macro_track_offset 0.8
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set site unithd

# PINS
set pin_layer_horizontal met3
set pin_layer_vertical met2

# POWER GRID
set rail_width 0.48
set strap_met4_width 1.6
set strap_met4_pitch 27.6
set strap_met4_offset 13.8
set strap_met5_width 1.6
set strap_met5_pitch 27.2
set strap_met5_offset 13.6
set sram_grid_halo 2.0

# ROUTING
set signal_layers met1-met4
set clock_layers met3-met4

# PLACEMENT
set place_density 0.55

# SCAN
set scan_chain_count 8
set scan_skip_pattern "*.stages_q*"          ;# ec_reset_sync flops
set sync_first_stage_pattern "*.stage1_q*"   ;# first stage of ec_sync
set scan_enable_port scan_en
set lockup_cell sky130_fd_sc_hd__dlxtn_1
