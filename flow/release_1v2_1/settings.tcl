# METAL-ONLY REVISION
# The bb groups nearest the transmit and receive symbol logic (doc/release_1v2_1.rst), and the bb reset
# leaf that drives the symbol counters' registers.
set metal_patch flow/release_1v2_1/patch.tcl
set metal_spare_groups {spare_bb_01 spare_bb_24 spare_bb_16 spare_bb_15}
set metal_reset_net net6615
set metal_rev_high {0}
set metal_top_layer met3
set metal_held_layers {via3 met4 via4 met5}

# A patch net longer than this is charged more in the assignment.
set metal_net_reach 150.0
set metal_anneal_steps 20000
