# Probe of release 1.3's clk_bb trunk, run by hand on the final layout:
#   in the layout shell of tools/README.rst, with the variables that the Makefile exports
# It prints where each domain's pin and root mux stand and when the mux switches on extracted wires,
# then tries a clkbuf_16 repeater at a third, half and two thirds of the clk_bb trunk on placement
# estimates, and prints the root mux's and the latest bb register's arrival for each.
source flow/config.tcl
set db_in [expr {[info exists ::env(DB_IN)] ? $::env(DB_IN) : "build/v1.3/final/fordyce_ec.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/v1.3/final/fordyce_ec_slow.spef"}]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_db $db_in
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set block [ord::get_db_block]

proc arrival {pin} { get_property [get_pins $pin] arrival_max_rise }

# EXTRACTED WIRES
read_spef $spef
foreach domain {smp bb aon} {
    set box [[lindex [[$block findBTerm clk_$domain] getBPins] 0] getBBox]
    lassign [[$block findInst u_${domain}_clock_mux.u_cell] getLocation] mux_x mux_y
    puts [format "TRUNK %-3s pin %7.1f %7.1f um  root mux %7.1f %7.1f um  mux output %.3f ns" $domain \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {$mux_x / 1000.0}] [expr {$mux_y / 1000.0}] \
        [arrival u_${domain}_clock_mux.u_cell/X]]
}
# The latest clk_bb register, and the clock path to it stage by stage.
set latest ""
set latest_arrival -1
foreach pin [get_pins -quiet [all_registers -clock clk_bb -edge_triggered -clock_pins]] {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e20} continue
    if {$value > $latest_arrival} { set latest [get_full_name $pin]; set latest_pin $pin; set latest_arrival $value }
}
if {$latest eq ""} { puts "PROBE FAIL: no clk_bb register with an arrival"; exit 1 }
puts [format "LATEST %s %.3f ns" $latest $latest_arrival]
# Walk the clock net back from the register to the port, through each driver's clock input.
set iterm [sta::sta_to_db_pin $latest_pin]
set stages {}
while {$iterm ne "" && [llength $stages] < 20} {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set output [sta::db_to_sta_pin $driver]
    set stages [linsert $stages 0 [format "STAGE %-50s %-28s %.3f ns" [get_full_name $output] [[$inst getMaster] getName] \
        [get_property $output arrival_max_rise]]]
    set iterm ""
    foreach name {A CLK A0} {
        set input [$inst findITerm $name]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { set iterm $input; break }
    }
}
foreach line $stages { puts $line }

# PLACEMENT ESTIMATES, WITH AND WITHOUT A REPEATER
source $::env(PLATFORM_DIR)/setRC.tcl
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
set mux [$block findInst u_bb_clock_mux.u_cell]
set trunk [[$mux findITerm A0] getNet]
set driver ""
foreach iterm [$trunk getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
if {$driver eq ""} { puts "PROBE FAIL: no driver on the clk_bb trunk"; exit 1 }
lassign [$driver getLocation] from_x from_y
lassign [$mux getLocation] to_x to_y
estimate_parasitics -placement
puts [format "ESTIMATE none  mux output %.3f ns  latest bb register %.3f ns" [arrival u_bb_clock_mux.u_cell/X] [get_property $latest_pin arrival_max_rise]]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach fraction {0.33 0.50 0.67} {
    set repeater [odb::dbInst_create $block $master probe_repeater]
    set net [odb::dbNet_create $block probe_repeater_net]
    [$mux findITerm A0] disconnect
    [$repeater findITerm A] connect $trunk
    [$repeater findITerm X] connect $net
    [$mux findITerm A0] connect $net
    $repeater setLocation [expr {int($from_x + ($to_x - $from_x) * $fraction)}] [expr {int($from_y + ($to_y - $from_y) * $fraction)}]
    $repeater setPlacementStatus PLACED
    estimate_parasitics -placement
    puts [format "ESTIMATE %.2f  mux output %.3f ns  latest bb register %.3f ns" $fraction \
        [arrival u_bb_clock_mux.u_cell/X] [get_property $latest_pin arrival_max_rise]]
    [$mux findITerm A0] disconnect
    [$repeater findITerm A] disconnect
    [$repeater findITerm X] disconnect
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
    [$mux findITerm A0] connect $trunk
}
