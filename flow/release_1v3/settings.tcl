# PINS
# Release 1.2's pins, edges and order, which the chip takes unchanged. The pin placer puts them where the
# new netlist's wiring pulls them, 4 um off for 35 AFE pins (R33 trial J), so each pin gets the shape
# that release 1.2.1's final layout gives it (make pins-1.3 writes them).
set pin_bit_order number
set scan_pin_place west
set clock_pin_clearance 20.0
set pin_shapes_file flow/release_1v3/pins.tcl

# PLACEMENT
set place_density 0.45

# SPARE CELLS
# Release 1.2's groups, with a delay cell added to each for a later metal-only hold fix. The flops stay
# on their domain's clock: behind the group's gate with its enable tied low, they have no clock in
# functional mode, and sign-off then finds the scan inputs that they drive unconstrained (trial A).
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
    sky130_fd_sc_hd__dlygate4sd3_1 1
    sky130_fd_sc_hd__diode_2 4
}
set metal_rev_pattern u_regs.u_metal_rev.u_tie_*
set spare_margin 50.0

# Groups are placed against legalized cells. Release 1.2 placed them against global placement, from
# which legalization moved a bb gate 122 um, and it ended 241 um from its nearest group.
set spare_legalized_points 1

# The inverter of bb mailbox response bit 29 on the register port's read path is an aon cell that
# placement puts beside its bb driver, 633 um from the nearest aon group and 626 um from the nearest aon
# register (R33 trial J), so such a cell may have a group beside it.
set spare_lonely_sites 1

# CLOCK TREE
# Every bank gate below the FIR history's is copied for each leaf group of its registers, and each copy
# stands in for the group's leaf buffer. A gate above its own leaf buffers made the gated registers the
# latest, 3.53 ns in smp and 3.89 ns in bb on estimates (trial B), and leaf buffers at their groups left
# the gate driving the wires between them, 4.2 to 4.8 ns (trials B1 and B2).
set bank_gate_clones 1

# A copy with a full leaf of 20 registers gave its registers 0.6 ns of skew against the ungated leaves
# at ss (R33 trial C): sdlclkp_4 takes about 0.58 ns into 74 fF against 0.40 ns for a clkbuf_8 leaf.
# At 10 registers its load is about 35 fF. Within a leaf's 100 um, copies on the FIFO entries gave
# 150.2 ps of clock slew at tt (trial M), against 150 ps, and within 60 um the copies were so many that
# the trees came 0.2 ns later (trials L and N), so a copy's registers lie within 85 um. The tap-bank
# gates keep release 1.2's clkbuf_16 leaves beside them: their copies gave up to 165 ps (trial K).
set gate_copy_sinks 10
set gate_copy_diameter 85.0
set gate_copy_skip u_smp.u_tap_bank.*
set bank_leaf_at_gate 1
set bank_leaf_diameter 1000.0
set bank_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set large_gate_fanout 500
set large_gate_hub_reach 1800.0
set latency_nearest 1
set bb_root_region core
set feed_padding 1

# Leaves start at the size that their load needs at the slew limit. A clkbuf_16 leaf draws twice the
# internal power of a clkbuf_8 for an edge that the 20 sinks of a leaf do not need.
set leaf_buffer sky130_fd_sc_hd__clkbuf_8
set leaf_sizes {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}

# The history gate's own subtree carried the latest smp registers with clkbuf_8 leaves (3.41 ns on
# extracted wires in trial D), so its leaves stay clkbuf_16. Leaves near the root stayed early at
# clkbuf_2 (2.77 ns), so they are padded at their inputs up to the balance window, and so are the
# bank gates and their copies that stand in for leaves.
set large_gate_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set leaf_padding 1

# REPAIR
# Hold and removal under 80 ps in either mode start a repair round on extracted wires, which release
# 1.2 did not have, so that rst_n to the smp power-on synchronizer kept 13 ps in shift mode at ff.
set eco_hold_target 0.08
set eco_hold_margin 0.1

# The gate copies' enable and scan enable nets cross the weight rows, and the rounds took 64 slew
# misses down to 2 or 3 in four rounds (trials E and G), so they may run longer.
set eco_rounds 6

# Sign-off found five pins of one input net at 1.006 ns against 1.0 ns where the flow's own timing gives
# 0.913 ns (trials O and P), so the rounds repair every pin above 0.88 ns.
set eco_slew_target 0.88

# Two nets stayed over the slew limit after six rounds (trial I), each routed 2.4 to 3.5 mm round the
# lower weight row between a driver and a load 160 to 260 um apart across the 60 um gap.
set detour_buffer sky130_fd_sc_hd__buf_4

# Cells are sized down for power only on paths with more than this setup slack at ss, which a later
# metal-only revision needs for its detours to the spares.
set recover_power_margin 0.9
