# METAL-ONLY REVISION
# The seven bb groups nearest the transmit and receive symbol logic (doc/release_1v2_1.rst), and the bb
# reset leaf that drives the symbol counters' registers.
set metal_patch flow/release_1v2_1/patch.tcl
set metal_spare_groups {spare_bb_01 spare_bb_24 spare_bb_16 spare_bb_15 spare_bb_17 spare_bb_22 spare_bb_04}
set metal_reset_net net6615
set metal_rev_high {0}
set metal_top_layer met3
set metal_held_layers {via3 met4 via4 met5}

# The assignment (scripts/assign_spares.py) charges a patch net for every um beyond what its driver
# reaches at ss within the slew limit, reading the drive from the slow Liberty and keeping 15% of it
# back. A pin takes 3 fF and each um of half-perimeter 0.27 fF of routed wire, as measured on the first
# trial layouts (runs/r30_release_1v2_1.rst). A single-stage nor2 or xor2 then reaches about 150 um
# with one load, a mux2 about 370 um.
set metal_max_slew 1.0
set metal_slew_share 0.85
set metal_pin_load 3.0
set metal_wire_load 0.27
