source flow/corners.tcl
source flow/clock_trunk.tcl
set out $::env(STAGE_DIR)
set ::clock_tree_built 1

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

# Slew and load are judged with test_mode and scan enable free, because the timer carries no slew
# through a pin under case analysis and would hide a slow edge on the nets that these ports drive.
proc free_mode_ports {} {
    unset_case_analysis [get_ports [list test_mode $::scan_enable_port]]
}

proc electrical_misses {} {
    free_mode_ports
    with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
    return [regexp -all {VIOLATED} $report]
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
        # Where the settings give a slew target, a pin above it counts as a miss, so that a round
        # repairs the nets that sign-off's own extraction may find over the limit.
        if {$::eco_slew_target ne ""} { set_max_transition $::eco_slew_target [current_design] }
        set setup [worst_slack max]
        set hold [worst_slack min]
        set misses [electrical_misses]
        puts "ECO $label [file rootname [file tail $sdc]] setup $setup ns, hold $hold ns, electrical misses $misses"
        if {$misses || $setup < 0 || $hold < $::eco_hold_target} { incr faults }
    }
    return $faults
}

# Each round repairs both modes on extracted wires and routes the changed nets again. Buffers on
# long nets through the SRAM channels can detour on the way, so a later round may find new misses.
proc eco_round {round} {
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

    set_placement_padding -masters $::padded_cells -left 1 -right 1
    detailed_placement
    check_placement -verbose
    global_connect
    global_route -end_incremental -congestion_report_file $::out/congestion_$round.rpt

    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    detailed_placement
    global_connect
    detailed_route -output_drc $::out/route_drc_$round.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}

# SHIFT FEEDS
# The clk_scan feeds were balanced on placement estimates. On extracted wires each feed buffer is
# sized again. The reference is the tree whose latest register is latest with its feed at full size,
# and every other feed takes the size that gives the narrowest window of arrivals together with the
# reference, without passing the reference's latest register by more than the feed tolerance.
proc feed_window {domain size} {
    set feed [lindex [get_cells scan_feed_${domain}*] 0]
    replace_cell $feed $size
    set arrivals [known_arrivals [dict get $::feed_registers $domain]]
    set slew [get_property [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $feed -filter "direction == output"]] \
        -filter "direction == input"] slew_max_rise]
    list [lindex $arrivals 0] [lindex $arrivals end] $slew
}

proc balance_feeds {} {
    load_mode constraints/shift.sdc
    set ::feed_registers {}
    set before {}
    set full {}
    foreach domain {smp bb aon} {
        set feed [lindex [get_cells scan_feed_${domain}*] 0]
        dict set before $domain [get_property $feed ref_name]
        unset_dont_touch $feed
        dict set ::feed_registers $domain [lmap pin [tree_registers $domain] { get_pins $pin }]
        dict set full $domain [feed_window $domain [lindex $::feed_sizes 0]]
    }
    set reference [lindex [lsort -real -decreasing -index 1 [lmap domain {smp bb aon} { list $domain [lindex [dict get $full $domain] 1] }]] 0 0]
    lassign [dict get $full $reference] low high
    set changed 0
    foreach domain {smp bb aon} {
        set feed [lindex [get_cells scan_feed_${domain}*] 0]
        set best [lindex $::feed_sizes 0]
        set best_width 1e9
        if {$domain ne $reference} {
            foreach size $::feed_sizes {
                lassign [feed_window $domain $size] first last slew
                set width [expr {max($high, $last) - min($low, $first)}]
                if {$slew <= $::feed_max_slew && $last <= $high + $::feed_tolerance && $width < $best_width - 0.001} {
                    set best $size
                    set best_width $width
                }
            }
        }
        lassign [feed_window $domain $best] first last slew
        if {$best ne [dict get $before $domain]} { incr changed }

        # Where the settings allow it, a tree that stays early at every size gets trim buffers at its mux,
        # one at a time, while each narrows the window and keeps within the reference's latest register.
        if {$::feed_padding && $domain ne $reference} {
            set mux u_${domain}_clock_mux.u_cell
            lassign [[[ord::get_db_block] findInst $mux] getLocation] mux_x mux_y
            for {set pads 0} {$pads < 3} {incr pads} {
                set width [expr {max($high, $last) - min($low, $first)}]
                set held [concat [get_cells $mux] [get_nets -of_objects [get_pins $mux/A1]]]
                unset_dont_touch $held
                set trim [insert_buffer -buffer_cell $::latency_trim_cell -load_pins [list $mux/A1] \
                    -location [list [expr {$mux_x / 1000.0}] [expr {$mux_y / 1000.0}]] \
                    -buffer_name scan_${domain}_trim -net_name scan_${domain}_trim]
                set arrivals [known_arrivals [dict get $::feed_registers $domain]]
                set padded_first [lindex $arrivals 0]
                set padded_last [lindex $arrivals end]
                if {$padded_last > $high + $::feed_tolerance
                    || max($high, $padded_last) - min($low, $padded_first) >= $width - 0.001} {
                    remove_padding [sta::sta_to_db_inst $trim]
                    set_dont_touch $held
                    break
                }
                set_dont_touch $held
                set_dont_touch $trim
                set_dont_touch [get_nets -of_objects [get_pins $mux/A1]]
                set first $padded_first
                set last $padded_last
                incr changed
            }
        }
        set_dont_touch $feed
        puts [format "FEED %s %s, arrivals %.3f to %.3f ns, edge at the mux %.3f ns, reference %s %.3f to %.3f ns" \
            $domain $best $first $last $slew $reference $low $high]
    }
    return $changed
}

# Register clock pins of one functional tree, found from the tree's own clock in func mode.
proc tree_registers {domain} {
    return [dict get $::domain_pins $domain]
}

read_parasitics
load_mode $::env(FLOW_SDC)
set domain_pins {}
foreach domain {smp bb aon} {
    dict set domain_pins $domain [lmap pin [get_pins [all_registers -clock clk_$domain -edge_triggered -clock_pins]] { get_full_name $pin }]
}
global_route -start_incremental
if {[balance_feeds]} {
    set_placement_padding -masters $padded_cells -left 1 -right 1
    detailed_placement
    global_connect
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $out/congestion_feeds.rpt
    detailed_route -output_drc $out/route_drc_feeds.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
} else {
    global_route -end_incremental
}

# SPLIT DETOURS
# A net that still breaks the slew limit after the rounds is one that the router takes round a macro
# row, whose buffers repair puts next to the driver. Each such input gets a buffer halfway between its
# driver and itself, which legalization puts in the gap between the macros that the net should pass.
proc slew_misses {} {
    free_mode_ports
    with_output_to_variable report { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin]} { lappend pins $pin }
    }
    return [lsort -unique $pins]
}

proc split_detours {} {
    set pins [lmap pin [slew_misses] { expr {[get_property [get_pins $pin] direction] eq "input" ? $pin : [continue]} }]
    if {![llength $pins]} { return 0 }
    global_route -start_incremental
    set index 0
    foreach pin $pins {
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
        lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] load_x load_y
        set location [list [expr {($driver_x + $load_x) / 2000.0}] [expr {($driver_y + $load_y) / 2000.0}]]
        insert_buffer -buffer_cell $::detour_buffer -load_pins [list $pin] -location $location \
            -buffer_name detour_split$index -net_name detour_split$index
        puts [format "DETOUR %s split at %.1f %.1f um" $pin {*}$location]
        incr index
    }
    set_placement_padding -masters $::padded_cells -left 1 -right 1
    detailed_placement
    check_placement -verbose
    global_connect
    global_route -end_incremental -congestion_report_file $::out/congestion_detours.rpt
    detailed_route -output_drc $::out/route_drc_detours.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    return [llength $pins]
}

# ROUNDS
read_parasitics
set round 0
while {[report_modes round$round] && $round < $eco_rounds} {
    incr round
    eco_round $round
    read_parasitics
}
if {$detour_buffer ne "" && [split_detours]} {
    read_parasitics
    report_modes detours
}
check_antennas -report_file $out/antenna.rpt

write_db $out/eco.odb
write_def $out/eco.def
