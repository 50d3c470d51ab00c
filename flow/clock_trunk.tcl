# QUERIES
proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc to_um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_clock_gate {inst} { string match *dlclkp* [[$inst getMaster] getName] }

proc gate_fanout {inst} { llength [[[$inst findITerm GCLK] getNet] getITerms] }

# Clock pins of registers and SRAMs behind a net, through buffers and gates.
proc leaf_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_clock_gate $inst] || [string match *clkbuf* $master] || [string match *mux2* $master]} {
            set output [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} { lappend found {*}[leaf_pins $next] }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# ROOT POSITION
# The root goes to the free point whose longest Manhattan way to any sink is shortest. Distances
# in the 45-degree coordinates u = x + y and v = x - y make that a test on four extremes.
proc minimax_point {iterms step region} {
    set block [ord::get_db_block]
    set umin 1e9
    set umax -1e9
    set vmin 1e9
    set vmax -1e9
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        set umin [expr {min($umin, $x + $y)}]
        set umax [expr {max($umax, $x + $y)}]
        set vmin [expr {min($vmin, $x - $y)}]
        set vmax [expr {max($vmax, $x - $y)}]
    }
    set keepouts {}
    set margin [expr {$::macro_halo + 10.0}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[to_um [$box xMin]] - $margin}] [expr {[to_um [$box yMin]] - $margin}] \
                               [expr {[to_um [$box xMax]] + $margin}] [expr {[to_um [$box yMax]] + $margin}]]
    }
    lassign $region region_x1 region_y1 region_x2 region_y2
    set best {}
    set best_reach 1e9
    for {set x [expr {$region_x1 + $step}]} {$x < $region_x2} {set x [expr {$x + $step}]} {
        for {set y [expr {$region_y1 + $step}]} {$y < $region_y2} {set y [expr {$y + $step}]} {
            set u [expr {$x + $y}]
            set v [expr {$x - $y}]
            set reach [expr {max($u - $umin, $umax - $u, $v - $vmin, $vmax - $v)}]
            if {$reach >= $best_reach} continue
            set free 1
            foreach box $keepouts {
                lassign $box x1 y1 x2 y2
                if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set best [list $x $y]
                set best_reach $reach
            }
        }
    }
    return [concat $best $best_reach]
}

# SINK GROUPS
# Groups are halved along their longer side until each is small enough. The cut falls where two
# means along that side settle, so that a group does not straddle a row of SRAMs.
proc split_groups {iterms limit {diameter 1e9}} {
    if {[llength $iterms] == 0} { return {} }
    set xs [lmap iterm $iterms { lindex [pin_location $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [pin_location $iterm] 1 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    # Small groups are kept whole, since a leaf with very few loads would be early.
    if {[llength $iterms] <= $limit && ($span_x + $span_y <= $diameter || [llength $iterms] * 3 <= $limit)} {
        return [list $iterms]
    }
    set values [expr {$span_x >= $span_y ? $xs : $ys}]
    set sorted [lsort -real $values]
    set cut [lindex $sorted [expr {[llength $sorted] / 2}]]
    for {set round 0} {$round < 20} {incr round} {
        set low [lmap value $values { expr {$value < $cut ? $value : [continue]} }]
        set high [lmap value $values { expr {$value >= $cut ? $value : [continue]} }]
        if {[llength $low] == 0 || [llength $high] == 0} break
        set next [expr {([tcl::mathop::+ {*}$low] / [llength $low] + [tcl::mathop::+ {*}$high] / [llength $high]) / 2}]
        if {abs($next - $cut) < 1.0} break
        set cut $next
    }
    set first {}
    set second {}
    foreach iterm $iterms value $values {
        if {$value < $cut} { lappend first $iterm } else { lappend second $iterm }
    }
    if {[llength $first] == 0 || [llength $second] == 0} {
        set half [expr {[llength $iterms] / 2}]
        set keyed [lsort -real -index 0 [lmap iterm $iterms value $values { list $value $iterm }]]
        set first [lmap item [lrange $keyed 0 [expr {$half - 1}]] { lindex $item 1 }]
        set second [lmap item [lrange $keyed $half end] { lindex $item 1 }]
    }
    concat [split_groups $first $limit $diameter] [split_groups $second $limit $diameter]
}

proc centre_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [pin_location $iterm] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc pin_names {iterms} {
    lmap iterm $iterms { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }
}

# Inserts a buffer in front of the given load pins and returns it.
proc buffer_loads {cell iterms location name {kind trunk}} {
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [pin_names $iterms] \
        -location $location -buffer_name $name -net_name $name]]
    lappend ::trunk_insts $inst
    set net [[[$inst findITerm X] getNet] getName]
    if {$kind in {leaf level hub}} {
        dict lappend ::${kind}_nets $::current_domain $net
    } else {
        lappend ::${kind}_nets $net
    }
    return $inst
}

# LEVELS
# The tree is built from the registers upwards. Leaf buffers drive groups of registers, and each
# level above groups the inputs of the level below, fanout by fanout, with each buffer at the centre
# of its group. Gates enter at the level whose delay they take: SRAM gates beside the leaf buffers,
# tap-bank gates beside the first level, a large gate at the level its own subtree reaches.
# Building stops when a level is small enough to hang on hubs at the root.
proc leaf_level {registers name {cell ""}} {
    if {$cell eq ""} { set cell $::leaf_buffer }
    set inputs {}
    set index 0
    foreach group [split_groups $registers $::leaf_sinks $::leaf_diameter] {
        set leaf [buffer_loads $cell $group [centre_of $group] ${name}_leaf$index leaf]
        lappend inputs [$leaf findITerm A]
        incr index
    }
    return $inputs
}

# Builds the given number of levels above the leaves and returns the top level's inputs. Extra
# inputs are a dict from level to a list of input pins that join the tree at that level.
proc build_levels {inputs extra name levels} {
    for {set level 0} {$level < $levels} {incr level} {
        if {[dict exists $extra $level]} { lappend inputs {*}[dict get $extra $level] }
        set next {}
        set index 0
        foreach group [split_groups $inputs $::tree_fanout $::tree_diameter] {
            set buffer [buffer_loads $::tree_buffer $group [centre_of $group] ${name}_level[expr {$level + 1}]_$index level]
            lappend next [$buffer findITerm A]
            incr index
        }
        set inputs $next
    }
    return $inputs
}

# Hubs sit side by side at the root and drive the top level over the long wires.
proc build_hubs {inputs root_x root_y column name {cell ""} {fanout ""} {reach ""}} {
    if {$cell eq ""} { set cell $::hub_buffer }
    if {$fanout eq ""} { set fanout $::hub_fanout }
    if {$reach eq ""} { set reach $::hub_reach }
    set hubs {}
    set index 0
    foreach group [hub_groups $inputs $root_x $root_y $fanout $reach] {
        set location [list [expr {$root_x + $column}] [expr {$root_y + 6.0 * $index}]]
        lappend hubs [[buffer_loads $cell $group $location ${name}_hub$index hub] findITerm A]
        incr index
    }
    return $hubs
}

proc nearest_group {x y groups} {
    set best 0
    set best_distance 1e9
    set index 0
    foreach group $groups {
        lassign [centre_of $group] group_x group_y
        set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# ARRIVALS
proc known_arrivals {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} { lappend values $arrival }
    }
    lsort -real $values
}

proc arrival_range {pins} {
    set values [known_arrivals $pins]
    list [lindex $values 0] [lindex $values end]
}

proc median_arrival {pins} {
    set values [known_arrivals $pins]
    lindex $values [expr {[llength $values] / 2}]
}

proc latest_arrival {pins} {
    lindex [known_arrivals $pins] end
}

proc centre_arrival {pins} {
    set values [known_arrivals $pins]
    expr {([lindex $values 0] + [lindex $values end]) / 2}
}

# Takes a padding buffer out again and joins its loads to its input net.
proc remove_padding {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Delay cells go in front of the load pins, next to the root mux, until the registers reach the target.
proc pad_branch {name load_pins mux registers target {measure median_arrival}} {
    set block [ord::get_db_block]
    lassign [[$block findInst $mux] getLocation] x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    estimate_parasitics -placement
    set arrival [$measure $registers]

    # The loads are held against repair, so the hold is lifted while their inputs are padded.
    set held [concat [get_cells -of_objects [get_pins $load_pins]] [get_nets -of_objects [get_pins $load_pins]]]
    unset_dont_touch $held
    set added {}
    set before $arrival
    while {$arrival < $target - $::latency_tolerance && [llength $added] < 12} {
        set cell [expr {$target - $arrival > 0.7 ? $::latency_delay_cell : $::latency_trim_cell}]
        lappend added [insert_buffer -buffer_cell $cell -load_pins $load_pins -location $location \
            -buffer_name ${name}_latency -net_name ${name}_latency]
        estimate_parasitics -placement
        set before $arrival
        set arrival [$measure $registers]
    }

    # Where the settings ask for the nearest arrival, the last cell comes out again when it passes the
    # target by more than the branch fell short without it.
    set removed 0
    if {$::latency_nearest && [llength $added] && $arrival - $target > $target - $before} {
        remove_padding [sta::sta_to_db_inst [lindex $added end]]
        set added [lrange $added 0 end-1]
        set removed 1
        estimate_parasitics -placement
        set arrival [$measure $registers]
    }
    set_dont_touch $held
    foreach buffer $added {
        set_dont_touch $buffer
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    }
    puts [format "LATENCY %s %d cells, arrival %.3f ns, target %.3f ns" $name [llength $added] $arrival $target]
    if {$arrival < $target - $::latency_tolerance && !$removed} { error "$name stays early after [llength $added] delay cells" }
}

# HUBS
# Taps are shared out over the hubs at the root, farthest first, so that no hub drives more than
# its fanout or more wire than its reach.
proc hub_groups {inputs root_x root_y fanout reach} {
    set keyed {}
    foreach iterm $inputs {
        lassign [pin_location $iterm] x y
        lappend keyed [list [expr {abs($x - $root_x) + abs($y - $root_y)}] $iterm]
    }
    set groups {}
    set lengths {}
    foreach item [lsort -real -decreasing -index 0 $keyed] {
        lassign $item distance iterm
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            set length [lindex $lengths $index]
            if {[llength $group] < $fanout && $length + $distance <= $reach} {
                lset groups $index [concat $group [list $iterm]]
                lset lengths $index [expr {$length + $distance}]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $iterm]
            lappend lengths $distance
        }
    }
    return $groups
}

# LEAF BALANCE
proc balance_leaves {net_names registers window max_slew} {
    set sizes $::leaf_sizes
    set block [ord::get_db_block]
    set below {}
    foreach name $net_names {
        dict set below $name [lmap iterm [leaf_pins [$block findNet $name]] { get_pins [pin_names [list $iterm]] }]
    }
    for {set round 0} {$round < [llength $sizes] - 1} {incr round} {
        estimate_parasitics -placement
        set latest [lindex [arrival_range $registers] 1]
        set changed {}
        foreach name $net_names {
            set arrival [lindex [arrival_range [dict get $below $name]] 1]
            if {$arrival eq "" || $arrival >= $latest - $window} continue
            set net [get_nets $name]
            set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
            set master [get_property $driver ref_name]
            set index [lsearch $sizes $master]
            if {$index < 0 || $index == [llength $sizes] - 1} continue
            unset_dont_touch $driver
            replace_cell $driver [lindex $sizes [expr {$index + 1}]]
            lappend changed [list $driver $master [get_pins -of_objects $net -filter "direction == input"]]
        }

        # A smaller buffer that gives its loads too slow an edge goes back to its size.
        estimate_parasitics -placement
        set kept 0
        foreach item $changed {
            lassign $item driver master loads
            set slews [lmap pin $loads { get_property $pin slew_max_rise }]
            if {[tcl::mathfunc::max {*}$slews] > $max_slew} {
                replace_cell $driver $master
            } else {
                incr kept
            }
            set_dont_touch $driver
        }
        puts [format "BALANCE round %d: %d of %d buffers made smaller, latest %.3f ns" $round $kept [llength $net_names] $latest]
        if {$kept == 0} break
    }
}

# FEED BALANCE
# A feed that is early by more than a delay cell gets delay cells at its mux. The rest is trimmed
# by making the feed buffer smaller, one size at a time, as long as the registers stay under the
# target.
proc balance_feed {domain registers target} {
    set mux u_${domain}_clock_mux.u_cell
    set ::root_mux_pins($domain) $mux/A1
    pad_branch scan_$domain [list $mux/A1] $mux $registers [expr {$target - $::feed_trim_range}] latest_arrival
    set feed [lindex [get_cells scan_feed_${domain}*] 0]
    set sizes $::feed_sizes
    estimate_parasitics -placement
    set arrival [latest_arrival $registers]
    set index [lsearch $sizes [get_property $feed ref_name]]
    unset_dont_touch $feed
    while {$arrival < $target - $::latency_tolerance && $index >= 0 && $index < [llength $sizes] - 1} {
        set master [get_property $feed ref_name]
        replace_cell $feed [lindex $sizes [incr index]]
        estimate_parasitics -placement
        set trimmed [latest_arrival $registers]
        set slew [get_property [get_pins $::root_mux_pins($domain)] slew_max_rise]
        if {$trimmed > $target + $::latency_tolerance || $slew > $::feed_max_slew} {
            replace_cell $feed $master
            break
        }
        set arrival $trimmed
    }
    set_dont_touch $feed
    estimate_parasitics -placement
    puts [format "FEED %s %s, latest arrival %.3f ns, target %.3f ns" $domain [get_property $feed ref_name] \
        [latest_arrival $registers] $target]
}
