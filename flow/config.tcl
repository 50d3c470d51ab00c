# FLOORPLAN
set core_utilization 0.48
set core_aspect 1.4                 ;# width over height
set core_margin 10.0                ;# die edge to core edge, um
set core_size {2829.00 2020.96}     ;# frozen outline, um
set macro_edge_clearance 60.0       ;# macro signal pins to a core edge
set macro_spacing 60.0
set weight_channel 140.0            ;# between the two rows of weight SRAMs
set transmit_gap 100.0              ;# lower weight row to the transmit SRAMs
set transmit_centre 0.62            ;# share of the core width
set macro_halo 10.0
set macro_track_pitch 6.9           ;# top edge of every SRAM sits 0.8 um above a multiple
set macro_track_offset 0.8
set upper_weight_orient R0
set lower_weight_orient MX
set transmit_orient R0
set tap_orient R0
set arrangement_script ""          ;# a derivative's macro, blockage and pin procs
set weight_access_depth 0.0
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set site unithd

# PINS
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_bit_order name              ;# or number, bus pins in the order of their bit numbers
set scan_pin_place gap              ;# or west, clk_scan beside the transmit pair when they cover its point
set clock_pin_clearance 0.0         ;# um kept free of signal pins each side of clk_smp, clk_bb and clk_scan
set pin_shapes_file ""              ;# an earlier layout's pin shapes, in place of the pin placer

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
set place_routability 0            ;# 1 lets global placement spread cells where its route estimate crowds

# SPARE CELLS
# Release 1.0 and 1.1 have none. A release with spares lists the least spare flops per domain.
set spare_flops {}
set spare_cluster 4                 ;# flops in one group
set spare_reach {}                  ;# um, Manhattan, from a logic cell to its domain's nearest group
set spare_margin 25.0               ;# um kept below the reach for legalization and repair
set spare_anchors {}                ;# per domain, register patterns and the spare flops each must have
set spare_flop_cell sky130_fd_sc_hd__sdfrtp_1
set spare_legalized_points 0        ;# 1 places the groups against legalized cells
set spare_lonely_sites 0            ;# 1 lets a cell far from every register of its domain be a group site
set spare_logic {}
set metal_rev_pattern ""

# SCAN
set scan_chain_count 8
set scan_skip_pattern "*.stages_q*"          ;# ec_reset_sync flops
set sync_first_stage_pattern "*.stage1_q*"   ;# first stage of ec_sync
set scan_enable_port scan_en
set lockup_cell sky130_fd_sc_hd__dlxtn_1

# LEGALIZATION
# From the clock tree on, these cells keep one free site on each side, because their npc shapes
# break npc.2 beside some neighbours (and2_0 beside o21ai_0 or clkbuf_1).
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# CLOCK TRUNKS
set root_search_step 10.0
set bb_root_region weight_channel  ;# or core
set root_mux_cell sky130_fd_sc_hd__mux2_8
set clock_pin_buffer sky130_fd_sc_hd__clkbuf_16
set scan_feed_buffer sky130_fd_sc_hd__clkbuf_16
set root_sink_buffer sky130_fd_sc_hd__clkbuf_16
set hub_buffer sky130_fd_sc_hd__clkbuf_16
set tree_buffer sky130_fd_sc_hd__clkbuf_16
set leaf_buffer sky130_fd_sc_hd__clkbuf_16
set leaf_sinks 20                  ;# registers on one leaf buffer
set bank_leaf_sinks $leaf_sinks     ;# registers on one leaf buffer below a tap-bank gate
set bank_leaf_buffer $leaf_buffer  ;# leaf buffer below a tap-bank gate
set leaf_max_slew 0.2              ;# ns at ss on placement estimates, for 150 ps at the typical corner
set level_max_slew 0.4             ;# ns at ss at the leaf buffer inputs
set leaf_diameter 100.0             ;# um, half-perimeter of a leaf group
set bank_leaf_diameter $leaf_diameter ;# um, half-perimeter of a leaf group below a tap-bank gate
set bank_leaf_at_gate 0               ;# 1 puts a tap-bank gate's leaf buffers beside the gate
set tree_fanout 8                  ;# inputs on one buffer above the leaves
set tree_diameter 500.0            ;# um, half-perimeter of a group above the leaves
set gate_hubs 4                    ;# hubs that a root gate drives without a root buffer
set root_fanout 12                 ;# hubs on one root buffer
set leaf_balance_window 0.25       ;# ns below the latest register that a leaf may arrive
set leaf_padding 0                 ;# 1 pads a leaf that stays early at its smallest size
set leaf_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set hub_fanout 4                   ;# taps on one hub
set hub_reach 900.0                ;# um of wire from one hub to its taps, summed
set large_gate_fanout 100          ;# a gate with more registers gets a subtree of its own
set large_gate_hub_buffer sky130_fd_sc_hd__clkbuf_16
set large_gate_levels 1              ;# buffer levels between a large gate's hubs and its leaves
set large_gate_leaf_buffer $leaf_buffer ;# leaf buffer below a large gate
set large_gate_hub_fanout $hub_fanout ;# taps on one hub of a large gate
set large_gate_hub_reach $hub_reach   ;# um of wire from one hub of a large gate to its taps, summed
set bank_gate_level tap            ;# or hub, where the root buffers drive the tap-bank gates
set bank_gate_clones 0             ;# 1 copies a bank gate for each leaf group of its registers
set gate_copy_sinks $leaf_sinks    ;# registers on one copy of a bank gate
set gate_copy_diameter $leaf_diameter ;# um, half-perimeter of the registers on one copy
set gate_copy_skip ""               ;# gates, by name pattern, that keep their own leaf buffers

# CLOCK TREE
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_cluster_size 32
set cts_cluster_diameter 120
set cts_max_skew 0.3
set cts_max_sink_slew 0.22         ;# ns at ss, for 150 ps at the typical corner
set latency_tolerance 0.05
set latency_nearest 0              ;# 1 takes the last padding cell out when it overshoots by more
set feed_trim_range 0.4            ;# ns that sizing the feed buffer can add
set feed_tolerance 0.1             ;# ns that a feed may pass the reference tree, for a narrower window
set feed_max_slew 0.6              ;# ns at ss at the mux input, with the extracted wires
set feed_padding 0                 ;# 1 lets the repair round pad an early feed on extracted wires
set feed_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set latency_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_2
set latency_trim_cell sky130_fd_sc_hd__clkbuf_4

# REPAIR
set setup_margin 0.1
set hold_margin 0.15
set eco_hold_margin 0.05
set slew_margin 30
set cap_margin 20
set eco_rounds 4
set eco_hold_target 0.0            ;# ns, hold and removal below it start a repair round
set detour_buffer ""                ;# buffer for the nets that still break the slew limit after the rounds
set eco_slew_target ""              ;# ns, slew above which a pin starts a repair round
set recover_power_margin ""        ;# ns of setup slack above which cells may be sized down for power

# ROUTING STAGE
set route_layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30

# FINISHING
set filler_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules_max $rc_rules_dir/rules.openrcx.sky130A.max.calibre
set rc_rules_min $rc_rules_dir/rules.openrcx.sky130A.min.calibre
set rc_rules_nom $rc_rules_dir/rules.openrcx.sky130A.nom.calibre

# DERIVATIVE
# A derivative's settings file, named by its make target, overrides the values above.
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }
