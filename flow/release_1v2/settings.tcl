# PINS
# With the logic spread, clk_scan's feed to the bb root is short enough to take clk_scan west of the
# transmit pair, which shortens its feed to the smp root, the latest tree in shift mode.
set pin_bit_order number
set scan_pin_place west

# PLACEMENT
# At release 1.0's 0.55 the placer packed the smp logic and the tone canceller's access logic into the
# south-west and the weight channel, and global route left edges short of tracks there.
set place_density 0.45

# SPARE CELLS
# Sized from release 1.1's ECO, the largest fix on record, and spread within the reach that each
# domain's wire budget allows (doc/release_1v2.rst). Each group has four flops and the cells below.
set spare_flops {smp 24 bb 24 aon 8}
set spare_reach {smp 400.0 bb 600.0 aon 1200.0}
set spare_logic {
    sky130_fd_sc_hd__nand2_2 2
    sky130_fd_sc_hd__nor2_2 2
    sky130_fd_sc_hd__and2_2 1
    sky130_fd_sc_hd__or2_2 1
    sky130_fd_sc_hd__xor2_2 1
    sky130_fd_sc_hd__mux2_2 1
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
