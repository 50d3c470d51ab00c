source flow/corners.tcl
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

source flow/clock_trunk.tcl
set trunk_insts {}
set trunk_nets {}
set leaf_nets {}
set level_nets {}
set hub_nets {}
set root_nets {}
set root_sinks {}
set tree_nets {}
set gate_leaves {}
set core [$block getCoreArea]

# Buffer position just inside the core next to a port.
proc inside_core {port} {
    set core [[ord::get_db_block] getCoreArea]
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 5000), [$core xMax] - 5000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 5000), [$core yMax] - 5000)}]
    list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

unset_dont_touch [get_nets {clk_smp clk_bb clk_aon clk_scan}]

# ROOTS AND TRUNKS
# Every domain gets a strong buffer at its pin, which drives the wire to the root mux. The root
# mux and, for smp and bb, the root gate sit at the free point nearest to all of the domain's sinks.
# The bb root is held to the weight channel, the only free way between the weight SRAMs.
set weights [lmap inst [$block getInsts] { expr {[string match *2kbyte* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set channel_bottom [tcl::mathfunc::min {*}[lmap inst $weights { expr {[[$inst getBBox] yMin] > [$core yMax] / 2 ? [to_um [[$inst getBBox] yMin]] : 1e9} }]]
set channel_top [tcl::mathfunc::max {*}[lmap inst $weights { expr {[[$inst getBBox] yMax] < [$core yMax] * 3 / 4 ? [to_um [[$inst getBBox] yMax]] : 0} }]]
set core_box [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]
set regions [dict create smp $core_box aon $core_box \
    bb [list [to_um [$core xMin]] [expr {$channel_top - 25.0}] [to_um [$core xMax]] [expr {$channel_bottom + 25.0}]]]
if {$bb_root_region eq "core"} { dict set regions bb $core_box }

foreach domain {smp bb aon} {
    set current_domain $domain
    set mux [$block findInst u_${domain}_clock_mux.u_cell]
    set mux_net [[$mux findITerm X] getNet]
    set sinks [leaf_pins $mux_net]
    lassign [minimax_point $sinks $root_search_step [dict get $regions $domain]] root_x root_y reach
    puts [format "ROOT %s at %.1f %.1f um, farthest sink %.0f um, %d sinks" $domain $root_x $root_y $reach [llength $sinks]]
    $mux setLocation [um [expr {$root_x - 12.0}]] [um $root_y]
    $mux setPlacementStatus PLACED
    lappend trunk_insts $mux
    replace_cell [$mux getName] $root_mux_cell

    set port_net [[$mux findITerm A0] getNet]
    buffer_loads $clock_pin_buffer [list [$mux findITerm A0]] [inside_core clk_$domain] ${domain}_clock_pin
    lappend trunk_nets [$port_net getName]

    if {$domain eq "aon"} {
        lappend tree_nets [$mux_net getName]
        # A gate on the aon root (a mailbox's request bank) gets a tree of its own below it.
        foreach iterm [$mux_net getITerms] {
            if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
                lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
            }
        }
        continue
    }

    set gate [$block findInst u_${domain}_root_gate.u_cell]
    $gate setLocation [um $root_x] [um $root_y]
    $gate setPlacementStatus PLACED
    lappend trunk_insts $gate
    lappend trunk_nets [$mux_net getName]
    # Registers on the ungated root (gate-enable, stop and reset synchronizers) lie spread out, so
    # they get leaf buffers and a hub of their own, and the mux drives only the gate and that hub.
    set ungated [lmap iterm [$mux_net getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getInst] ne $gate ? $iterm : [continue]}
    }]
    set sink_inputs {}
    set index 0
    foreach group [split_groups $ungated $leaf_sinks $leaf_diameter] {
        set leaf [buffer_loads $root_sink_buffer $group [centre_of $group] ${domain}_root_sinks$index root]
        lappend sink_inputs [$leaf findITerm A]
        incr index
    }
    set buffer [buffer_loads $hub_buffer $sink_inputs [list [expr {$root_x - 24.0}] $root_y] ${domain}_root_sink_hub]
    dict set root_sinks $domain [list [$buffer findITerm A] [lmap iterm $ungated { get_pins [pin_names [list $iterm]] }]]

    # Loads of the gate: registers, SRAM gates, tap-bank gates and the history gate.
    set gate_net [[$gate findITerm GCLK] getNet]

    # Where the settings ask for it, a bank gate whose registers fill more than one leaf is copied for
    # each leaf group, and every copy drives its group as a leaf buffer would. A bank gate with its
    # leaf buffers beside it is a stage deeper than a leaf, and with them at their groups the gate drives
    # the wires between them.
    if {$bank_gate_clones} {
        foreach iterm [$gate_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_clock_gate $inst] || [gate_fanout $inst] <= 2 || [gate_fanout $inst] > $large_gate_fanout} continue
            if {[string match $gate_copy_skip [$inst getName]]} continue
            set gated [lmap pin [[[$inst findITerm GCLK] getNet] getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
            set groups [split_groups $gated $gate_copy_sinks $gate_copy_diameter]
            set index 0
            foreach group [lrange $groups 1 end] {
                set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$index]
                set copy_net [odb::dbNet_create $block [$inst getName]_clock$index]
                foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
                [$copy findITerm GCLK] connect $copy_net
                foreach pin $group {
                    $pin disconnect
                    $pin connect $copy_net
                }
                incr index
            }
            puts [format "GATE COPIES %s: %d registers in %d leaf groups" [$inst getName] [llength $gated] [llength $groups]]
        }
    }
    set registers {}
    set sram_gates {}
    set bank_gates {}
    set large_gates {}
    foreach iterm [$gate_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_clock_gate $inst]} {
            lappend registers $iterm
        } elseif {[gate_fanout $inst] > $large_gate_fanout} {
            lappend large_gates $inst
        } elseif {[gate_fanout $inst] > 2 && (!$bank_gate_clones || [string match $gate_copy_skip [$inst getName]])} {
            lappend bank_gates $iterm
        } else {
            lappend sram_gates $iterm
            set loads [lmap pin [[[$inst findITerm GCLK] getNet] getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
            if {[llength $loads] > 2} { dict lappend gate_leaves $domain [$inst getName] }
            lassign [expr {[llength $loads] > 2 ? [centre_of $loads] : [pin_location [lindex $loads 0]]}] pin_x pin_y
            $inst setLocation [um $pin_x] [um $pin_y]
            $inst setPlacementStatus PLACED
        }
    }

    # Leaves and the level above them, which the hubs drive. SRAM gates stand in for leaf buffers
    # and tap-bank gates, each with its own leaf buffers below it, for the level above.
    set top [build_levels [leaf_level $registers $domain] [dict create 0 $sram_gates] $domain 1]
    foreach iterm $bank_gates {
        set inst [$iterm getInst]
        set gated [lmap pin [[[$inst findITerm GCLK] getNet] getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        lassign [centre_of $gated] gate_x gate_y
        $inst setLocation [um $gate_x] [um $gate_y]
        $inst setPlacementStatus PLACED
        foreach group [split_groups $gated $bank_leaf_sinks $bank_leaf_diameter] {
            set location [expr {$bank_leaf_at_gate ? [list $gate_x $gate_y] : [centre_of $group]}]
            buffer_loads $bank_leaf_buffer $group $location ${domain}_bank_leaf leaf
        }
        lappend top $iterm
    }
    # A bank gate is slower than the tap buffer whose place it takes. Where the settings move the bank
    # gates up to the hub level, the root buffers drive them and their registers come a stage earlier.
    set bank_inputs {}
    if {$bank_gate_level eq "hub"} {
        set bank_inputs [lrange $top end-[expr {[llength $bank_gates] - 1}] end]
        set top [lrange $top 0 end-[llength $bank_gates]]
    }
    set hubs [concat [build_hubs $top $root_x $root_y 12.0 $domain] $bank_inputs]
    set taps [llength $top]

    # A large gate (the FIR history) stands in for the root buffer, at the root with hubs of its own.
    foreach inst $large_gates {
        set gated_net [[$inst findITerm GCLK] getNet]
        set gated [lmap iterm [$gated_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set name [lindex [split [$inst getName] .] end-1]
        set top [build_levels [leaf_level $gated $name $large_gate_leaf_buffer] {} $name $large_gate_levels]
        $inst setLocation [um [expr {$root_x + 12.0}]] [um [expr {$root_y - 12.0}]]
        $inst setPlacementStatus PLACED
        lappend trunk_insts $inst
        lappend trunk_nets [$gated_net getName]
        build_hubs $top $root_x [expr {$root_y - 24.0}] 24.0 $name $large_gate_hub_buffer $large_gate_hub_fanout \
            $large_gate_hub_reach
        incr taps [llength $top]
    }

    # The gate drives a few hubs itself. More hubs get root buffers, because the gate is weak.
    if {[llength $hubs] > $gate_hubs} {
        set index 0
        foreach group [split_groups $hubs $root_fanout] {
            buffer_loads $hub_buffer $group [list [expr {$root_x + 6.0 * $index}] [expr {$root_y + 12.0}]] ${domain}_root$index
            incr index
        }
    }
    lappend trunk_nets [$gate_net getName]
    puts [format "TRUNK %s: %d registers, %d SRAM gates, %d bank gates, %d large gates, %d taps on %d hubs" \
        $domain [llength $registers] [llength $sram_gates] [llength $bank_gates] [llength $large_gates] $taps [llength $hubs]]
}

# SCAN CLOCK FEEDS
# clk_scan reaches each root mux through a buffer of its own next to the test pin.
set scan_location [inside_core clk_scan]
foreach domain {smp bb aon} {
    set mux [$block findInst u_${domain}_clock_mux.u_cell]
    buffer_loads $scan_feed_buffer [list [$mux findITerm A1]] $scan_location scan_feed_$domain
}
lappend trunk_nets clk_scan

set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
    set_dont_touch [$inst getName]
}

dict for {domain names} $level_nets { lappend trunk_nets {*}$names }
dict for {domain names} $hub_nets { lappend trunk_nets {*}$names }

# Trunk wires run on met3 and met4 at twice the spacing. Twice the width as well added capacitance
# that the drivers pay for, so the width stays single (doc/floorplan.rst, Clocking).
create_ndr -name clock_trunk -spacing *2
foreach name [lsort -unique $trunk_nets] {
    assign_ndr -ndr clock_trunk -net $name
    set_dont_touch [get_nets $name]
}
set_net_routing -layers $clock_layers [get_nets [lsort -unique $trunk_nets]]

# AON TREE
# The aon tree is small, so the tree builder builds it below the root mux and below any gate on it.
set_cts_config -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter
clock_tree_synthesis -clk_nets [lsort -unique $tree_nets] -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew \
    -apply_ndr none -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set domain_registers {}
foreach domain {smp bb aon} {
    set registers [get_pins -quiet [all_registers -clock clk_$domain -edge_triggered -clock_pins]]
    dict set domain_registers $domain $registers
    lassign [arrival_range $registers] low high
    puts [format "TREE clk_%s %d sinks, latency %.3f to %.3f ns" $domain [llength $registers] $low $high]
}

# BALANCE
# Hubs, then first level buffers, then leaves, whose registers all see the clock early are made
# smaller, one size a round, until they come within the balance window of the latest register of
# their domain.
foreach domain {smp bb} {
    set leaves [dict get $leaf_nets $domain]
    if {[llength $leaves] == 0} { error "no leaf buffers recorded for $domain" }
    balance_leaves [dict get $hub_nets $domain] [dict get $domain_registers $domain] $leaf_balance_window $level_max_slew
    balance_leaves [dict get $level_nets $domain] [dict get $domain_registers $domain] $leaf_balance_window $level_max_slew
    balance_leaves $leaves [dict get $domain_registers $domain] $leaf_balance_window $leaf_max_slew

    # Where the settings ask for it, a leaf that stays early at its smallest size is padded at its input
    # up to the balance window.
    if {$leaf_padding} {
        estimate_parasitics -placement
        set target [expr {[latest_arrival [dict get $domain_registers $domain]] - $leaf_balance_window}]
        foreach name $leaves {
            set loads [lmap iterm [leaf_pins [$block findNet $name]] { get_pins [pin_names [list $iterm]] }]
            if {[latest_arrival $loads] >= $target - $latency_tolerance} continue
            set leaf [get_cells -of_objects [get_pins -of_objects [get_nets $name] -filter "direction == output"]]
            pad_branch $name [list [get_full_name $leaf]/A] [get_full_name $leaf] $loads $target latest_arrival
        }

        # Bank gates and their copies stand in for leaves, so an early one is padded at its clock input.
        foreach name [expr {[dict exists $gate_leaves $domain] ? [dict get $gate_leaves $domain] : {}}] {
            set gate [$block findInst $name]
            set loads [lmap iterm [leaf_pins [[$gate findITerm GCLK] getNet]] { get_pins [pin_names [list $iterm]] }]
            if {[latest_arrival $loads] >= $target - $latency_tolerance} continue
            pad_branch [regsub -all {[^A-Za-z0-9_]+} $name _] [list $name/CLK] $name $loads $target latest_arrival
        }
    }
}

# ROOT SINKS
# The synchronizers on the ungated root are padded at their buffer to the median of their tree.
foreach domain {smp bb} {
    lassign [dict get $root_sinks $domain] input sinks
    estimate_parasitics -placement
    set target [median_arrival [dict get $domain_registers $domain]]
    pad_branch ${domain}_root_sinks [list [pin_names [list $input]]] u_${domain}_clock_mux.u_cell $sinks $target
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
# The trees differ in latency, and in shift mode one clock times the paths between them, so the
# clk_scan feeds are balanced until every tree's latest register sees clk_scan with the latest tree.
drop_func_exceptions
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target 0.0
foreach domain {smp bb aon} {
    set target [expr {max($target, [latest_arrival [dict get $domain_registers $domain]])}]
}
foreach domain {smp bb aon} {
    balance_feed $domain [dict get $domain_registers $domain] $target
}
foreach domain {smp bb aon} {
    lassign [arrival_range [dict get $domain_registers $domain]] low high
    puts [format "SHIFT via clk_%s latency %.3f to %.3f ns" $domain $low $high]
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
