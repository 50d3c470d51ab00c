# PINS
# With the logic spread, clk_scan's feed to the bb root is short enough to take clk_scan west of the
# transmit pair, which shortens its feed to the smp root, the latest tree in shift mode. The south pins
# then keep 20 um from it, as the clock pins that stand alone do on their edges.
set pin_bit_order number
set scan_pin_place west
set clock_pin_clearance 20.0

# PLACEMENT
# At release 1.0's 0.55 the placer packed the smp logic and the tone canceller's access logic into the
# south-west and the weight channel, and global route ran out of tracks there.
set place_density 0.45

# SPARE CELLS
# Sized from release 1.1's ECO, the largest fix on record: its pipelines get groups of their own, and
# every logic cell has a group of its domain within the reach that a spare flop or a _1 driver covers
# within the slew limit (doc/release_1v2.rst). Each group has four flops, a hold mux for each, and
# the cells below.
set spare_flops {smp 24 bb 24 aon 8}
set spare_reach {smp 200.0 bb 200.0 aon 200.0}
set spare_anchors {
    smp {u_smp.u_fir.* 12 u_smp.u_replica.* 8}
    bb {u_bb.u_tone.* 20}
}
set spare_logic {
    sky130_fd_sc_hd__mux2_2 4
    sky130_fd_sc_hd__nand2_2 2
    sky130_fd_sc_hd__nor2_2 2
    sky130_fd_sc_hd__and2_2 1
    sky130_fd_sc_hd__or2_2 1
    sky130_fd_sc_hd__xor2_2 1
    sky130_fd_sc_hd__inv_2 2
    sky130_fd_sc_hd__buf_4 1
    sky130_fd_sc_hd__sdlclkp_2 1
    sky130_fd_sc_hd__diode_2 4
}
set metal_rev_pattern u_regs.u_metal_rev.u_tie_*

# CLOCK TREE
# The two leaf buffers of a tap-bank gate sit beside the gate, which then drives a short wire only.
set bank_leaf_at_gate 1
set bank_leaf_diameter 1000.0

# The history gate is as slow per pF as three buffers, and with hubs of two taps each it drove eight of
# them (0.63 ns). Hubs of up to four taps over twice the wire take that load off the gate.
set large_gate_hub_reach 1800.0

# The synchronizers on the ungated smp root were padded past the median by the last trim buffer (3.193 ns
# against 3.050 ns on estimates) and became the latest smp registers in both modes (R25).
set latency_nearest 1

# Legalization moved spare flops in the weight channel by up to 58 um, and repair moves some logic.
set spare_margin 50.0

# The bb root is searched over the whole core, as in the compact derivative. Held to the weight channel
# it lay 1,433 um above the south edge, and clk_scan's feed to it set the shift-mode latency (R26).
set bb_root_region core

# With the bb root near the band, clk_scan reaches the bb registers early, and no feed size makes up
# for it without passing the mux's slew limit (R27: 0.578 ns of skew in shift mode). The repair round
# pads that feed on extracted wires instead.
set feed_padding 1
