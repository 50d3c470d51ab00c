# LIBRARIES AND LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_db $::env(DB_IN)
read_spef $::env(SPEF)

set mode $::env(MODE)
set smp_period $::env(SMP_PERIOD)
set out $::env(OUT_DIR)
file mkdir $out
set applied [open $out/constraints.txt w]

proc note {line} {
    puts $line
    puts $::applied $line
}

proc describe {object} {
    if {[llength $object] != 1 || ![string match _*_p_* $object]} { return $object }
    return "[string tolower [sta::object_type $object]] [get_full_name $object]"
}

proc describe_list {objects} {
    if {[llength $objects] == 1} { return [describe [lindex $objects 0]] }
    set kinds [lsort -unique [lmap object $objects { string tolower [sta::object_type $object] }]]
    return "[llength $objects] [join $kinds /]s, [get_full_name [lindex $objects 0]] to [get_full_name [lindex $objects end]]"
}

proc show_arguments {arguments} {
    join [lmap argument $arguments { expr {[llength $argument] > 1 ? "{[describe_list $argument]}" : [describe $argument]} }]
}

# CONSTRAINTS
# The release's SDC is read as it stands. clk_smp takes the new period as it is created, and every
# set_max_delay is held back until the SDC is read, so that the registers of each clock are known
# when the bounds that reach clk_smp are tightened.
set bounds {}
rename create_clock release_create_clock
proc create_clock {args} {
    set index [lsearch -exact $args -name]
    if {$index >= 0 && [lindex $args $index+1] eq "clk_smp"} {
        set at [expr {[lsearch -exact $args -period] + 1}]
        note "applied create_clock clk_smp -period $::smp_period (release [lindex $args $at])"
        lset args $at $::smp_period
    }
    uplevel 1 [list release_create_clock {*}$args]
}

rename set_max_delay release_set_max_delay
proc set_max_delay {args} {
    lappend ::bounds $args
}

foreach command {set_timing_derate set_input_delay set_output_delay} {
    rename $command release_$command
    proc $command {args} [format {
        if {"%1$s" eq "set_timing_derate" || [string match afe_* [get_full_name [lindex $args end 0]]]} {
            note "read     %1$s [show_arguments $args]"
        }
        uplevel 1 [list release_%1$s {*}$args]
    } $command]
}

set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]

# CROSSING BOUNDS
# Each side of a bound is split into what clk_smp clocks and the rest. A pair with clk_smp on either
# side takes the smp period where the release's bound is longer, and a side that the SDC leaves open
# stands for clk_smp's registers through the clock itself.
set smp_cells {}
if {[llength [get_clocks -quiet clk_smp]]} {
    foreach cell [all_registers -clock clk_smp -cells] { dict set smp_cells [get_full_name $cell] 1 }
}

proc on_smp {object} {
    switch [sta::object_type $object] {
        Clock { return [expr {[get_name $object] eq "clk_smp"}] }
        Instance { return [dict exists $::smp_cells [get_full_name $object]] }
        Pin { return [dict exists $::smp_cells [get_full_name [$object instance]]] }
        default { return 0 }
    }
}

proc split_side {objects} {
    set smp {}
    set other {}
    foreach object $objects {
        if {[on_smp $object]} { lappend smp $object } else { lappend other $object }
    }
    return [list $smp $other]
}

proc apply_bound {value flags from to} {
    set arguments [list $value {*}$flags]
    if {[llength $from]} { lappend arguments -from $from }
    if {[llength $to]} { lappend arguments -to $to }
    release_set_max_delay {*}$arguments
    return "set_max_delay [show_arguments $arguments]"
}

foreach bound $bounds {
    set value ""
    set flags {}
    set from {}
    set to {}
    for {set index 0} {$index < [llength $bound]} {incr index} {
        set word [lindex $bound $index]
        switch -- $word {
            -from { set from [lindex $bound [incr index]] }
            -to { set to [lindex $bound [incr index]] }
            default {
                if {[string is double -strict $word]} { set value $word } else { lappend flags $word }
            }
        }
    }
    set tight [expr {min($value, $smp_period)}]
    if {![dict size $smp_cells] || $tight == $value} {
        note "kept     [apply_bound $value $flags $from $to]"
        continue
    }
    set smp_clock [get_clocks clk_smp]
    lassign [split_side $from] from_smp from_other
    lassign [split_side $to] to_smp to_other
    if {![llength $from]} { lassign [list $smp_clock {}] from_smp from_other }
    if {![llength $to]} { lassign [list $smp_clock {}] to_smp to_other }
    set wide_from [expr {[llength $from] ? $from_other : {}}]
    set wide_to [expr {[llength $to] ? $to_other : {}}]
    if {[llength $from_smp]} {
        note "applied [apply_bound $tight $flags $from_smp $to]"
    }
    if {[llength $to_smp] && ([llength $from_other] || ![llength $from])} {
        note "applied [apply_bound $tight $flags $wide_from $to_smp]"
    }
    if {([llength $from_other] || ![llength $from]) && ([llength $to_other] || ![llength $to])} {
        note "kept     [apply_bound $value $flags $wide_from $wide_to]"
    }
}

# The SDC sets the port loads after the parasitics are read, and a load set later is timed wrongly
# until the parasitics are read again.
read_spef $::env(SPEF)

foreach clock [all_clocks] {
    note [format "clock    %-9s period %.3f ns" [get_name $clock] [get_property $clock period]]
}
close $applied

# SUMMARY
set summary [open $out/summary.txt w]
proc summary {line} {
    puts $line
    puts $::summary $line
}

summary "mode $mode, clk_smp [expr {[dict size $smp_cells] ? "$smp_period ns" : "not defined"}], ss_100C_1v60, [file tail $::env(SPEF)]"
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        summary [format "worst %s  %-12s %9.3f ns  %s" $side [$end path_group_name] [get_property $end slack] \
            [get_full_name [get_property $end endpoint]]]
    }
}
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set total 0.0
foreach end $failing { set total [expr {$total + [get_property $end slack]}] }
summary [format "setup endpoints below 0: %d, total %.3f ns" [llength $failing] $total]

# EVERY ENDPOINT
set table [open $out/endpoints.tsv w]
puts $table "startpoint\tendpoint\tclock\tgroup\tslack_ns"
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set clock [get_property $end endpoint_clock]
    puts $table [join [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        [expr {$clock eq "" ? "-" : [get_name $clock]}] [$end path_group_name] [format %.4f [get_property $end slack]]] \t]
}
close $table

# WIRE DELAY AT SS
# Two-pin nets driven by buffers: the stage from the buffer's input to its load against the routed
# length, fitted for each drive strength.
set block [ord::get_db_block]
set table [open $out/wire_delay.tsv w]
puts $table "net\tdriver\tlength_um\tstage_ns"
set samples {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set terms [$net getITerms]
    if {[llength $terms] != 2} continue
    lassign $terms driver load
    if {![$driver isOutputSignal]} { lassign [list $load $driver] driver load }
    if {![$driver isOutputSignal] || ![$load isInputSignal]} continue
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__buf_(\d+)$} $master -> strength]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set length [expr {[$wire getLength] / 1000.0}]
    set input [get_pins [[$driver getInst] getName]/A]
    set sink [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set stage {}
    foreach edge {rise fall} {
        set from [get_property $input arrival_max_$edge]
        set to [get_property $sink arrival_max_$edge]
        if {[string is double -strict $from] && [string is double -strict $to] && abs($from) < 1e6 && abs($to) < 1e6} {
            lappend stage [expr {$to - $from}]
        }
    }
    if {![llength $stage]} continue
    set stage [tcl::mathfunc::max {*}$stage]
    puts $table [join [list [$net getName] $master [format %.1f $length] [format %.4f $stage]] \t]
    if {$length >= 20.0 && $length <= 500.0} { dict lappend samples $strength [list $length $stage] }
}
close $table
set slopes {}
foreach strength [lsort -integer [dict keys $samples]] {
    set points [dict get $samples $strength]
    set count [llength $points]
    if {$count < 20} continue
    lassign {0.0 0.0 0.0 0.0 0.0} sum_x sum_y sum_xx sum_xy sum_yy
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set sum_xx [expr {$sum_xx + $x * $x}]
        set sum_xy [expr {$sum_xy + $x * $y}]
        set sum_yy [expr {$sum_yy + $y * $y}]
    }
    set spread_x [expr {$count * $sum_xx - $sum_x * $sum_x}]
    set spread_y [expr {$count * $sum_yy - $sum_y * $sum_y}]
    set slope [expr {($count * $sum_xy - $sum_x * $sum_y) / $spread_x}]
    set intercept [expr {($sum_y - $slope * $sum_x) / $count}]
    set fit [expr {$slope * $slope * $spread_x / $spread_y}]
    dict set slopes $strength $slope
    summary [format "wire delay buf_%s: %d nets of 20 to 500 um, %.2f ps/um, %.3f ns at 0 um, r2 %.2f, mean length %.0f um" \
        $strength $count [expr {$slope * 1000}] $intercept $fit [expr {$sum_x / $count}]]
}

# WORST ENDPOINTS
# Routed length of the nets on each path, and the distance between its two ends.
proc location {pin} {
    if {[$pin is_top_level_port]} {
        set box [[$::block findBTerm [get_full_name $pin]] getBBox]
    } else {
        set box [[$::block findInst [get_full_name [$pin instance]]] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# The wire load of a driver is estimated from the fit of the buffer of the nearest smaller strength.
proc wire_load {pin length} {
    set strength 1
    regexp {_(\d+)$} [get_property [$pin instance] ref_name] -> strength
    set slope [dict get $::slopes [lindex [dict keys $::slopes] 0]]
    dict for {size value} $::slopes { if {$size <= $strength} { set slope $value } }
    expr {$slope * $length}
}

proc net_length {pin} {
    set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
    set wire [$net getWire]
    expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / 1000.0}
}

set path_count $::env(PATH_COUNT)
set worst [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set worst [lrange $worst 0 $path_count-1]
set limit [get_property [lindex $worst end] slack]
summary [format "worst %d endpoints down to %.3f ns" [llength $worst] $limit]
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
    -slack_max [expr {$limit + 0.0005}] -format full -fields {input_pin} -digits 4 -no_line_splits > $out/worst.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full -fields {input_pin} -digits 4 -no_line_splits > $out/hold.rpt

set table [open $out/path_wires.tsv w]
puts $table "endpoint\tslack_ns\tnets\tlength_um\twire_load_ns\tspan_um"
foreach end $worst {
    set pins [lmap point [get_property $end points] { get_property $point pin }]
    set drivers [lmap pin $pins { expr {[$pin is_driver] && ![$pin is_top_level_port] ? $pin : [continue]} }]
    lassign {0.0 0.0} length load
    foreach pin $drivers {
        set net_length [net_length $pin]
        set length [expr {$length + $net_length}]
        if {![string match *sram* [get_property [$pin instance] ref_name]]} {
            set load [expr {$load + [wire_load $pin $net_length]}]
        }
    }
    lassign [location [lindex $pins 0]] x0 y0
    lassign [location [lindex $pins end]] x1 y1
    set endpoint [get_property $end endpoint]
    set name [expr {[$endpoint is_top_level_port] ? [get_full_name $endpoint] : [get_full_name [$endpoint instance]]}]
    puts $table [join [list $name [format %.4f [get_property $end slack]] [llength $drivers] [format %.1f $length] \
        [format %.4f $load] [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]] \t]
}
close $table

if {![dict size $smp_cells]} {
    close $summary
    exit
}

# AFE PORT PATHS
set afe_inputs [get_ports {afe_tx_word[*] afe_tx_strobe afe_adc_word[*] afe_adc_strobe}]
set afe_outputs [get_ports {afe_rep_word[*] afe_rep_strobe}]
set table [open $out/afe.tsv w]
puts $table "direction\tport\tregister\tslack_ns\tinside_ns"
foreach {direction ports where budget} [list in $afe_inputs -from 7.3 out $afe_outputs -to 6.7] {
    set inside [expr {$smp_period - $budget}]
    set worst_slack ""
    foreach port $ports {
        set end [lindex [find_timing_paths $where $port -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
        set pins [lmap point [get_property $end points] { get_property $point pin }]
        set register [lindex $pins [expr {$direction eq "in" ? "end" : 0}]]
        set slack [get_property $end slack]
        puts $table [join [list $direction [get_full_name $port] [get_full_name [$register instance]] \
            [format %.4f $slack] [format %.4f [expr {$inside - $slack}]]] \t]
        if {$worst_slack eq "" || $slack < $worst_slack} { lassign [list $slack [get_full_name $port]] worst_slack worst_port }
    }
    summary [format "afe %-3s worst slack %.3f ns at %s, inside budget %.2f ns" $direction $worst_slack $worst_port $inside]
}
close $table
report_checks -from $afe_inputs -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full \
    -fields {input_pin} -digits 4 -no_line_splits > $out/afe.rpt
report_checks -to $afe_outputs -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full \
    -fields {input_pin} -digits 4 -no_line_splits >> $out/afe.rpt

# CLOCK-GATE ENABLES
set gates [get_cells -filter "ref_name =~ *dlclkp*" *]
set enables [lmap gate $gates { get_pins [get_full_name $gate]/GATE }]
set table [open $out/gating.tsv w]
puts $table "check\tgate\tslack_ns"
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -to $enables -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set below 0
    set timed {}
    foreach end $ends {
        set slack [get_property $end slack]
        set gate [get_full_name [[get_property $end endpoint] instance]]
        if {$slack < 0} { incr below }
        dict set timed $gate 1
        puts $table [join [list $check $gate [format %.4f $slack]] \t]
    }
    set first [lindex $ends 0]
    summary [format "gate enables %-5s %d of %d gates timed, worst %.3f ns at %s, %d checks below 0" $check [dict size $timed] \
        [llength $gates] [get_property $first slack] [get_full_name [[get_property $first endpoint] instance]] $below]
}
close $table
report_checks -to $enables -path_delay max -group_path_count 2 -endpoint_path_count 1 -format full \
    -fields {input_pin} -digits 4 -no_line_splits > $out/gating.rpt
report_checks -to $enables -path_delay min -group_path_count 2 -endpoint_path_count 1 -format full \
    -fields {input_pin} -digits 4 -no_line_splits >> $out/gating.rpt

# PORT REGISTER SKEW
# Each clock arrival is taken midway between its early and late arrival, as the port budgets take
# the mean, over the rising-edge registers of clk_smp without macros and clock gates. Gates that a
# port drives directly are listed too, since their enable check moves with their clock.
proc arrival {cell} {
    set pin [get_pins [get_full_name $cell]/CLK]
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc cell_kind {cell} {
    set master [get_property $cell ref_name]
    if {[string match *sram* $master]} { return macro }
    if {[string match *dlclkp* $master]} { return gate }
    return register
}

set arrivals {}
foreach cell [all_registers -rise_clock clk_smp -edge_triggered -cells] {
    if {[cell_kind $cell] eq "register"} { lappend arrivals [arrival $cell] }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set window [expr {0.02 * $smp_period}]

set port_cells {}
foreach pin [get_fanout -from $afe_inputs -endpoints_only] {
    if {![$pin is_top_level_port]} { dict set port_cells [get_full_name [$pin instance]] in }
}
foreach pin [get_fanin -to $afe_outputs -startpoints_only] {
    if {![$pin is_top_level_port]} { dict set port_cells [get_full_name [$pin instance]] out }
}
set table [open $out/port_skew.tsv w]
puts $table "direction\tkind\tcell\tarrival_ns\toffset_ns"
set worst {register {0.0 -} gate {0.0 -}}
dict for {name direction} $port_cells {
    set cell [get_cells $name]
    set kind [cell_kind $cell]
    set offset [expr {[arrival $cell] - $mean}]
    puts $table [join [list $direction $kind $name [format %.4f [arrival $cell]] [format %+.4f $offset]] \t]
    if {abs($offset) > abs([lindex [dict get $worst $kind] 0])} { dict set worst $kind [list $offset $name] }
}
close $table
summary [format "clk_smp mean arrival %.3f ns over %d registers, port window %.3f ns" $mean [llength $arrivals] $window]
dict for {kind found} $worst {
    set count [llength [lmap {name direction} $port_cells { expr {[cell_kind [get_cells $name]] eq $kind ? 1 : [continue]} }]]
    summary [format "port %ss %d, worst offset %+.3f ns at %s" $kind $count {*}$found]
}

close $summary
