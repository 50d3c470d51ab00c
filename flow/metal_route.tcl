set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]

# HOLD EVERY OTHER NET
# Each unchanged net becomes special, with its wires, vias and patches as special shapes, so that the
# router neither moves nor reroutes it. The router and global route then see only the changed nets.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "HELD $held nets"

dict for {name flag} $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# ROUTE THE CHANGED NETS
set_routing_layers -signal met1-$metal_top_layer -clock met1-$metal_top_layer
global_route -verbose
# The router's own antenna cure would put new cells in place of fill. A metal-only revision takes the
# spare diodes instead, in a round of its own, and the make include names the router's option that
# leaves the cure out (METAL_ROUTE_OPTIONS).
set route_options [expr {[info exists ::env(METAL_ROUTE_OPTIONS)] ? $::env(METAL_ROUTE_OPTIONS) : ""}]
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer $metal_top_layer \
    -verbose 1 {*}$route_options
check_antennas -report_file $out/antenna.rpt

# Only the changed nets' wiring is written; the held nets go back to plain nets without wires, since the
# DEF writer refuses some of their shapes as special wires.
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net getSigType] in {POWER GROUND}} { continue }
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
}
write_def $out/wiring.def
set list [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $list $name }
close $list
