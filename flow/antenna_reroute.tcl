source flow/corners.tcl
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

# REROUTE BELOW MET4
# Each listed net is routed again on met1 to met3, reaching its pins on met4 only where a pin lies
# there, so that no met4 island bridges two parts of the net.
set names [split [string trim [read [open $::env(NETS_IN)]]] \n]
global_route -start_incremental
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "antenna net $name is not in the design" }
    set_net_routing -layers met1-met3 [get_nets $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $out/antenna_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
puts "ANTENNA [llength $names] nets routed again below met4"

write_db $out/eco.odb
write_def $out/eco.def
