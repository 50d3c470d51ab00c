source flow/corners.tcl
source flow/scan.tcl
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(ECO_CONES)

set released {}
foreach inst [$block getInsts] { dict set released [$inst getName] [$inst getLocation] }
set fresh {}
set touched_nets {}
set added_cells {}
set removed_cells {}

proc touch {net} { lappend ::touched_nets [$net getName] }

proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "ECO: no instance $name in the layout" }
    return $inst
}

proc find_pin {inst_name pin} {
    set iterm [[find_instance $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: no pin $pin on $inst_name" }
    return $iterm
}

proc add_cell {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { error "ECO: no cell $master_name" }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::added_cells $name
    dict set ::fresh $name 1
    return $inst
}

proc connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    return $old
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The stage stops if the legalizer moved a released cell, since the frozen placement forbids it.
proc check_released_places {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::released $name] && [$inst getLocation] ne [dict get $::released $name]} {
            error "ECO: released cell $name moved from [dict get $::released $name] to [$inst getLocation]"
        }
    }
}

# REMOVE FILL
# Every filler is recorded with its place, so that those the new cells do not need go back unchanged.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_cells} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# NEW REGISTERS AND GATES
# New registers are built as their scan twins, with the enable of the nearest scan flop.
foreach entry $eco_registers {
    lassign $entry name master
    add_cell $name [scan_twin $master]
}
foreach entry $eco_gates {
    lassign $entry name master
    add_cell $name $master
}

# WIRES
# A copied net is made anew, a register or macro output is reached through the layout's own net, and
# a rewired register pin leaves its old net, whose cone is swept further down.
set rewired_nets {}
set tie_count 0
foreach wire $eco_wires {
    lassign $wire source driver loads
    switch [lindex $source 0] {
        net {
            set net [odb::dbNet_create $block [lindex $source 1]]
            lassign $driver inst_name pin
            connect [find_pin $inst_name $pin] $net
        }
        pin {
            # A new register's output net takes the register's name.
            set iterm [find_pin [lindex $source 1] [lindex $source 2]]
            set net [$iterm getNet]
            if {$net eq "NULL" && [dict exists $fresh [lindex $source 1]]} {
                set net [odb::dbNet_create $block [regsub {\$.*} [lindex $source 1] ""]]
                connect $iterm $net
            }
            if {$net eq "NULL"} { error "ECO: leaf [lindex $source 1] [lindex $source 2] has no net" }
        }
        port {
            # An input port's loads hang on its input buffer, where there is one.
            set net [[$block findBTerm [lindex $source 1]] getNet]
            set port_loads [$net getITerms]
            set first [[lindex $port_loads 0] getInst]
            if {[llength $port_loads] == 1 && [regexp {__(buf|clkbuf)_} [[$first getMaster] getName]]} {
                set net [[$first findITerm X] getNet]
            }
        }
        tie {
            set tie [add_cell eco_tie_[incr tie_count] sky130_fd_sc_hd__conb_1]
            set net [odb::dbNet_create $block eco_tie_${tie_count}_net]
            connect [$tie findITerm [expr {[lindex $source 1] ? "HI" : "LO"}]] $net
        }
    }
    foreach load $loads {
        lassign $load inst_name pin
        set old [connect [find_pin $inst_name $pin] $net]
        if {$old ne "NULL"} { lappend rewired_nets $old }
    }
}
puts "ECO [llength $eco_registers] registers and [llength $eco_gates] gates added, [llength $rewired_nets] register pins rewired"

# SWEEP
# Gates whose outputs no longer drive anything are removed, back from each rewired pin's old net.
set pending [lsort -unique [lmap net $rewired_nets { $net getName }]]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { set loaded 1 }
    }
    if {$loaded} continue
    if {$driver eq ""} { odb::dbNet_destroy $net; continue }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match *dlclkp* [$master getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} {
            if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} { set used 1 }
        }
    }
    if {$used} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
            touch $input
            lappend pending [$input getName]
        }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "ECO [llength $removed_cells] cells swept"

# FIRST PLACES
# Each new cell starts at the centre of the placed cells that it connects to, new cells included
# once they have a place, and the legalizer then moves only new cells.
set new_cells [lmap name $added_cells { find_instance $name }]
set places {}
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $places [$neighbour getName]]} {
                    lassign [dict get $places [$neighbour getName]] x y
                } elseif {![dict exists $fresh [$neighbour getName]] && [$neighbour isPlaced]} {
                    lassign [location $neighbour] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} { dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
# A place inside an SRAM or its halo moves to the nearest side of the halo.
set starts {}
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach inst $new_cells {
    if {![dict exists $places [$inst getName]]} { error "ECO: no place found for [$inst getName]" }
    lassign [dict get $places [$inst getName]] x y
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set sides [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -integer -index 0 $sides] 0] gap x y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set starts [$inst getName] [list $x $y]
}

# CLOCK, RESET AND SCAN ENABLE OF NEW REGISTERS
# Each pin joins the net of the nearest register that shares it in the changed netlist, which is a
# leaf of that register's own tree. A clock leaf takes at most two more registers than it was built for.
proc nearest_net {inst pin siblings limit} {
    set here [location $inst]
    set best ""
    set best_distance 1e18
    foreach name $siblings {
        set sibling [find_instance $name]
        set net [[$sibling findITerm $pin] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > $limit} continue
        set gap [distance $here [location $sibling]]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq ""} { error "ECO: no net for $pin of [$inst getName]" }
    return $best
}

foreach entry $eco_siblings {
    lassign $entry name pin siblings
    set inst [find_instance $name]
    set limit [expr {$pin in {CLK CLK_N} ? $leaf_sinks + 3 : 1000000}]
    connect [$inst findITerm $pin] [nearest_net $inst $pin $siblings $limit]
}
set scan_flops [lmap inst [$block getInsts] {
    expr {[string match "sky130_fd_sc_hd__sdf*" [[$inst getMaster] getName]] && ![dict exists $fresh [$inst getName]] ? [$inst getName] : [continue]}
}]
foreach entry $eco_registers {
    set inst [find_instance [lindex $entry 0]]
    connect [$inst findITerm SCE] [nearest_net $inst SCE $scan_flops 1000000]
}

# SCAN CHAINS
# A new flop enters the chain of the nearest flop on its own clock root, right after it. Flops of the
# clk_aon tail, which every chain has, then move from the longest chains to the shortest until the
# eight lengths are within one, so that no lockup latch is needed.
# Names keep their backslashes, so each line is split on blanks and not read as a Tcl list.
set chains {}
foreach line [split [string trim [read [open $::env(SCAN_CHAINS)]]] \n] {
    lappend chains [lrange [regexp -all -inline {\S+} $line] 2 end]
}

# The scan input of an element: a flop's SCD, a lockup latch's D, or the scan output port.
proc scan_input {element} {
    if {[string match "scan_out*" $element]} { return [$::block findBTerm $element] }
    set inst [find_instance $element]
    if {[$inst findITerm SCD] ne "NULL"} { return [$inst findITerm SCD] }
    return [$inst findITerm D]
}

proc scan_input_net {element} { [scan_input $element] getNet }

proc set_scan_input {element net} {
    set input [scan_input $element]
    if {[string match "scan_out*" $element]} {
        touch [$input getNet]
        $input disconnect
        $input connect $net
        touch $net
    } else {
        connect $input $net
    }
}

# The element that follows a flop in its chain, found from the flop's output through buffers and
# inverter pairs.
proc scan_successor {inst} {
    set pending [list [output_net $inst]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} { return [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match "scan_lockup_*" [$load getName]])} {
                return [$load getName]
            }
            if {$pin eq "A" && [regexp {__(\w*buf|\w*inv|dlygate|dlymetal)\w*_[0-9]+$} [[$load getMaster] getName]]} {
                foreach output {X Y} {
                    if {[$load findITerm $output] ne "NULL"} { lappend pending [[$load findITerm $output] getNet] }
                }
            }
        }
    }
    error "ECO: no scan successor for [$inst getName]"
}

proc insert_after {previous inst} {
    set successor [scan_successor $previous]
    set net [scan_input_net $successor]
    connect [$inst findITerm SCD] $net
    set_scan_input $successor [output_net $inst]
}

proc remove_from_chain {inst} {
    set successor [scan_successor $inst]
    set_scan_input $successor [[$inst findITerm SCD] getNet]
    touch [[$inst findITerm SCD] getNet]
    [$inst findITerm SCD] disconnect
}

proc chain_of {name} {
    for {set chain 0} {$chain < [llength $::chains]} {incr chain} {
        set index [lsearch -exact [lindex $::chains $chain] $name]
        if {$index >= 0} { return [list $chain $index] }
    }
    error "ECO: $name is in no chain"
}

set roots {}
foreach chain $chains {
    foreach name $chain { dict set roots $name [clock_root [find_instance $name]] }
}
foreach entry $eco_registers {
    set inst [find_instance [lindex $entry 0]]
    set root [clock_root $inst]
    set here [location $inst]
    set best ""
    set best_distance 1e18
    dict for {name flop_root} $roots {
        if {$flop_root ne $root} continue
        set gap [distance $here [location [find_instance $name]]]
        if {$gap < $best_distance} {
            set best $name
            set best_distance $gap
        }
    }
    insert_after [find_instance $best] $inst
    lassign [chain_of $best] chain index
    lset chains $chain [linsert [lindex $chains $chain] [expr {$index + 1}] [$inst getName]]
    dict set roots [$inst getName] $root
}

set aon_root [lsearch -inline -glob [lsort -unique [dict values $roots]] "*aon*"]
set moved 0
while 1 {
    set lengths [lmap chain $chains { llength $chain }]
    set longest [lsearch $lengths [tcl::mathfunc::max {*}$lengths]]
    set shortest [lsearch $lengths [tcl::mathfunc::min {*}$lengths]]
    if {[lindex $lengths $longest] - [lindex $lengths $shortest] <= 1} break

    # The pair of tail flops nearest to each other, leaving each chain's first and last flop in place.
    set from_chain [lindex $chains $longest]
    set to_chain [lindex $chains $shortest]
    set best ""
    set best_distance 1e18
    foreach name [lrange $from_chain 1 end-1] {
        if {[dict get $roots $name] ne $aon_root} continue
        set here [location [find_instance $name]]
        foreach target [lrange $to_chain 1 end-1] {
            if {[dict get $roots $target] ne $aon_root} continue
            set gap [distance $here [location [find_instance $target]]]
            if {$gap < $best_distance} {
                set best [list $name $target]
                set best_distance $gap
            }
        }
    }
    lassign $best name target
    set inst [find_instance $name]
    remove_from_chain $inst
    insert_after [find_instance $target] $inst
    set index [lsearch -exact $from_chain $name]
    lset chains $longest [lreplace $from_chain $index $index]
    set index [lsearch -exact $to_chain $target]
    lset chains $shortest [linsert $to_chain [expr {$index + 1}] $name]
    incr moved
}
set record [open $out/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    puts $record "$chain [llength [lindex $chains $chain]] [join [lindex $chains $chain] { }]"
}
close $record
puts "ECO scan: [llength $eco_registers] flops stitched, $moved tail flops moved, lengths [lmap chain $chains { llength $chain }]"

# LEGALIZE NEW CELLS
# Every released cell is locked, so the legalizer moves new cells alone.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $fresh [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
}
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
check_released_places
set moves [lsort -real -decreasing [lmap inst $new_cells {
    expr {[distance [dict get $starts [$inst getName]] [$inst getLocation]] / double([$block getDbUnitsPerMicron])}
}]]
puts [format "ECO legalizer moves: largest %.1f um, median %.1f um, %d over 50 um" [lindex $moves 0] \
    [lindex $moves [expr {[llength $moves] / 2}]] [llength [lmap move $moves { expr {$move > 50 ? 1 : [continue]} }]]]

# ROUTE THE EDIT
global_connect
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $out/congestion_edit.rpt
detailed_route -output_drc $out/route_drc_edit.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# TIMING REPAIR
# On extracted wires in both modes, shift first for its hold paths, as in the routing ECO. The released
# cells are held with dont_touch, so repair may buffer their nets and size new cells but moves and
# sizes nothing that was there.
proc read_parasitics {} {
    foreach {corner rules} [list slow $::rc_rules_max fast $::rc_rules_min] {
        extract_parasitics -ext_model_file $rules
        write_spef $::out/$corner.spef
        read_spef -corner $corner $::out/$corner.spef
    }
}

proc load_mode {sdc} {
    if {[llength [get_clocks -quiet clk_scan]]} { delete_clock [get_clocks clk_scan] }
    if {[string match *shift* $sdc]} { drop_func_exceptions }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

proc free_mode_ports {} {
    unset_case_analysis [get_ports [list test_mode $::scan_enable_port]]
}

proc worst_slack {kind} {
    with_output_to_variable report { report_worst_slack -$kind -digits 3 }
    regexp {(-?[0-9.]+)\s*$} $report -> slack
    return $slack
}

proc report_modes {label} {
    set faults 0
    foreach sdc [list constraints/shift.sdc $::env(FLOW_SDC)] {
        load_mode $sdc
        set setup [worst_slack max]
        set hold [worst_slack min]
        free_mode_ports
        with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
        set misses [regexp -all {VIOLATED} $report]
        puts "ECO $label [file rootname [file tail $sdc]] setup $setup ns, hold $hold ns, electrical misses $misses"
        if {$misses || $setup < 0 || $hold < 0} { incr faults }
    }
    return $faults
}

proc hold_released_cells {} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::released [$inst getName]]} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    return $held
}

proc repair_round {round} {
    set held [hold_released_cells]
    global_route -start_incremental
    load_mode constraints/shift.sdc
    free_mode_ports
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin -case_ports
    load_mode constraints/shift.sdc
    repair_timing -hold -hold_margin $::eco_hold_margin -skip_buffer_removal
    load_mode $::env(FLOW_SDC)
    free_mode_ports
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin -case_ports
    load_mode $::env(FLOW_SDC)
    repair_timing -setup -setup_margin $::setup_margin -skip_buffer_removal
    repair_timing -hold -hold_margin $::eco_hold_margin -skip_buffer_removal

    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose
    check_released_places
    global_connect
    global_route -end_incremental -congestion_report_file $::out/congestion_$round.rpt
    detailed_route -output_drc $::out/route_drc_$round.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}

foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} { $inst setDoNotTouch true }
}
read_parasitics
set round 0
while {[report_modes round$round] && $round < $eco_rounds} {
    incr round
    repair_round $round
    read_parasitics
}

# FILL BACK
# Fillers that no new cell overlaps return under their own names and places, and the final stage
# fills the gaps that are left.
set rows {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach entry $fillers {
    lassign $entry name master_name x y orient
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set clash 0
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} { set clash 1; break }
        }
    }
    if {$clash} continue
    set filler [odb::dbInst_create $block $master $name]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
    incr restored
}
global_connect

# RECORD
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} { lappend added [$inst getName] }
}
set removed [lmap name [dict keys $released] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]
set record [open $out/changes.txt w]
foreach name $added { puts $record "added $name [[[$block findInst $name] getMaster] getName]" }
foreach name $removed { puts $record "removed $name" }
foreach name [lsort -unique $touched_nets] { puts $record "net $name" }
close $record
puts "ECO cells added [llength $added], removed [llength $removed] ([expr {[llength $fillers] - $restored}] of them fillers), nets touched by the edit [llength [lsort -unique $touched_nets]]"

foreach inst [$block getInsts] { $inst setDoNotTouch false }
write_db $out/eco.odb
write_def $out/eco.def
