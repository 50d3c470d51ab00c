source flow/corners.tcl
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

# ROOT PLACEMENT
# The smp and bb root muxes and gates go to the centre of the registers that they clock, so that
# the ports' long wires become part of one trunk and the trees come out at similar depths.
proc sink_centre {net} {
    set count 0
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
        incr count
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

foreach domain {smp bb} {
    set gate [$block findInst u_${domain}_root_gate.u_cell]
    set mux [$block findInst u_${domain}_clock_mux.u_cell]
    lassign [sink_centre [[$gate findITerm GCLK] getNet]] x y
    $gate setLocation $x $y
    $mux setLocation [expr {$x - 20000}] $y
    $gate setPlacementStatus PLACED
    $mux setPlacementStatus PLACED
    puts "ROOT $domain at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement

# CLOCK TREES
set_cts_config -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter
# Gate clones are kept out, so that each tree keeps one root mux and the padding below covers all of it.
clock_tree_synthesis -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew -apply_ndr root_only -no_gate_clones
set_propagated_clock [all_clocks]

# COMMON TARGET LATENCY
proc median_arrival {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} { lappend values $arrival }
    }
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Delay cells go in front of the load pins, next to the root mux, until the registers reach the target.
proc pad_branch {name load_pins mux registers target} {
    set block [ord::get_db_block]
    lassign [[$block findInst $mux] getLocation] x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    estimate_parasitics -placement
    set arrival [median_arrival $registers]
    set added 0
    while {$arrival < $target - $::latency_tolerance && $added < 12} {
        set cell [expr {$target - $arrival > 0.7 ? $::latency_delay_cell : $::latency_trim_cell}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pins -location $location \
            -buffer_name ${name}_latency -net_name ${name}_latency]
        set_dont_touch $buffer
        incr added
        estimate_parasitics -placement
        set arrival [median_arrival $registers]
    }
    puts [format "LATENCY %s %d cells, median arrival %.3f ns, target %.3f ns" $name $added $arrival $target]
}

# The common target is the latest tree, but no later than the cap, which keeps the insertion delay
# of the trees that can meet it under the limit. A tree later than the cap is left as built.
estimate_parasitics -placement
set domain_registers {}
set target 0.0
foreach domain {smp bb aon} {
    set registers [get_pins -quiet [all_registers -clock clk_$domain -edge_triggered -clock_pins]]
    dict set domain_registers $domain $registers
    set target [expr {max($target, [median_arrival $registers])}]
}
set target [expr {min($target, $latency_target_cap)}]
foreach domain {smp bb aon} {
    set mux u_${domain}_clock_mux.u_cell
    set loads [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins $mux/X]] -filter "direction == input"] { get_full_name $pin }]
    pad_branch $domain $loads $mux [dict get $domain_registers $domain] $target
}

# POST-TREE CONSTRAINTS
# The port budgets follow the built tree, so the SDC is read again now that clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# Scan enable is left free in the flow, so that hold repair also covers the shift paths inside each tree.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
report_clock_skew > $out/skew_before_repair.rpt

# ELECTRICAL REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports

# SHIFT-MODE BALANCE
# In shift mode clk_scan reaches the three muxes over wires of different length, so each branch
# is padded at its mux input until every tree's registers see clk_scan at the latest tree's time.
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target 0.0
foreach domain {smp bb aon} {
    set target [expr {max($target, [median_arrival [dict get $domain_registers $domain]])}]
}
foreach domain {smp bb aon} {
    set mux u_${domain}_clock_mux.u_cell
    pad_branch scan_$domain [list $mux/A1] $mux [dict get $domain_registers $domain] $target
}
# Paths between the trees are crossings in func mode, but one clock times them in shift mode.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal

# FUNCTIONAL REPAIR
delete_clock [get_clocks clk_scan]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

write_db $out/cts.odb
write_def $out/cts.def

# REPORTS
estimate_parasitics -placement
report_design_area > $out/area.rpt
report_clock_skew > $out/skew.rpt
report_clock_latency > $out/latency.rpt
report_tns > $out/timing.rpt
report_wns >> $out/timing.rpt
report_worst_slack -max >> $out/timing.rpt
report_worst_slack -min >> $out/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 3 >> $out/timing.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 3 >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
