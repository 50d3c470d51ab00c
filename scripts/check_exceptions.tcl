# LIBRARIES AND ROUTED NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_verilog $::env(ROUTED_NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

set mode $::env(MODE)
set faults {}

# Exception commands are recorded with their file and line instead of being applied, so that each one's
# reach can be found on the paths as they stand without the others.
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups} {
    rename $command held_$command
    proc $command {args} [format {
        set frame [info frame -1]
        set site [expr {[dict exists $frame file] ? "[file tail [dict get $frame file]]:[dict get $frame line]" : "?"}]
        lappend ::exceptions [list %s $site $args]
    } $command]
}

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
if {![llength [all_clocks]]} {
    puts "FAIL $mode: $::env(SDC) defines no clock"
    exit 1
}

# Delay bounds cut no path, and they time paths from unclocked inputs that are otherwise left out.
foreach exception $exceptions {
    lassign $exception command site arguments
    if {$command in {set_max_delay set_min_delay}} { held_$command {*}$arguments }
}

# ENDPOINT CLASSES
proc pin_name {pin} { get_full_name $pin }
proc instance_name {pin} { regsub {/[^/]*$} [pin_name $pin] {} }

proc classify {endpoint sources} {
    if {[string match {*_sync.stage1_q*/D} $endpoint]} { return synchronizer }
    if {[string match {*_sync.stages_q*/RESET_B} $endpoint]} { return synchronizer }
    set names [lmap source $sources { instance_name $source }]
    if {![llength $names]} { return OTHER }
    # An antenna diode on an excepted net has no timing check of its own.
    if {[string match {*/DIODE} $endpoint]} { return diode }
    if {[string match {*/SCD} $endpoint] && [llength [lsearch -all -inline -not $names {scan_lockup_*}]] == 0} { return scan }
    if {[string match {u_fifo.read_data_q*/D} $endpoint]
        && [llength [lsearch -all -inline -not $names {u_fifo.storage_q*}]] == 0} { return fifo }
    if {![regexp {/(SCD|SCE|RESET_B|SET_B)$} $endpoint]
        && [llength [lsearch -all -inline -not -regexp $names {^u_(smp|bb)_mailbox\.(request|response)_q}]] == 0} {
        return mailbox
    }
    return OTHER
}

# Launch clocks of a startpoint, or the port's own name where no clock launches it.
proc launch_of {source endpoint} {
    if {[$source is_top_level_port]} {
        set clocks {}
        foreach end [find_timing_paths -from [get_ports [pin_name $source]] -to $endpoint -path_delay min_max] {
            set clock [get_property $end startpoint_clock]
            if {$clock ne ""} { lappend clocks [get_name $clock] }
        }
        return [expr {[llength $clocks] ? [lsort -unique $clocks] : [list [pin_name $source]]}]
    }
    lmap clock [get_property $source clocks] { get_name $clock }
}

# Startpoints in the fanin of the endpoint that the exception's -from list names.
proc sources_of {endpoint from} {
    set starts [get_fanin -to $endpoint -flat -startpoints_only -trace_arcs enabled]
    if {![llength $from]} { return $starts }
    set clocks {}
    set names {}
    foreach object $from {
        switch [sta::object_type $object] {
            Clock { lappend clocks [get_name $object] }
            Instance { dict set names [get_full_name $object] 1 }
            Pin { dict set names [instance_name $object] 1; dict set names [get_full_name $object] 1 }
            Port { dict set names [get_full_name $object] 1 }
            default { error "cannot read a -from object of type [sta::object_type $object]" }
        }
    }
    lmap start $starts {
        set name [pin_name $start]
        set named [expr {[dict exists $names $name] || [dict exists $names [instance_name $start]]}]
        set clocked 0
        foreach clock [get_property $start clocks] { if {[get_name $clock] in $clocks} { set clocked 1 } }
        if {!$named && !$clocked} continue
        set start
    }
}

# PATH FILTERS OF EACH EXCEPTION
proc filters_of {command arguments} {
    set filter {}
    set groups {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend filter $word [lindex $arguments [incr at]]
        } elseif {$word eq "-group"} {
            lappend groups [lindex $arguments [incr at]]
        } elseif {$word in {-comment -name}} {
            incr at
        } elseif {[string match -* $word]
                  && $word ni {-setup -hold -rise -fall -ignore_clock_latency -reset_path -start -end
                               -asynchronous -logically_exclusive -physically_exclusive -allow_paths}} {
            error "cannot read option $word"
        }
    }
    if {$command ne "set_clock_groups"} { return [list $filter] }
    set filters {}
    foreach one $groups {
        foreach other $groups { if {$one ne $other} { lappend filters [list -from $one -to $other] } }
    }
    return $filters
}

proc from_list {filter} {
    set from {}
    foreach {option objects} $filter { if {[string match *from $option]} { lappend from {*}$objects } }
    return $from
}

# REACH OF EACH EXCEPTION
set report [open $::env(REPORT) w]
puts $report [join {mode command site launch capture class endpoint sources} \t]
set pairs 0
set table {}
foreach exception $exceptions {
    lassign $exception command site arguments
    if {[catch { filters_of $command $arguments } filters]} {
        lappend faults "FAIL unread $mode $site $command: $filters"
        continue
    }
    set captures {}
    set froms {}
    foreach filter $filters {
        foreach end [find_timing_paths -path_delay min_max {*}$filter -group_path_count 100000000 -endpoint_path_count 1] {
            set endpoint [get_property $end endpoint]
            set clock [get_property $end endpoint_clock]
            dict lappend captures $endpoint [expr {$clock eq "" ? "none" : [get_name $clock]}]
            dict lappend froms $endpoint {*}[from_list $filter]
        }
    }
    set others 0
    foreach endpoint [dict keys $captures] {
        set name [pin_name $endpoint]
        set capture [lsort -unique [lsearch -all -inline -not [dict get $captures $endpoint] none]]
        if {[catch { sources_of $endpoint [lsort -unique [dict get $froms $endpoint]] } sources]} {
            lappend faults "FAIL unread $mode $site $command: $sources"
            break
        }
        set launch {}
        set same {}
        foreach source $sources {
            set clocks [launch_of $source $endpoint]
            lappend launch {*}$clocks
            foreach clock $clocks { if {$clock in $capture} { dict set same $clock [instance_name $source] } }
        }
        set launch [lsort -unique $launch]
        set class [classify $name $sources]
        if {![llength $capture] && $class ne "diode"} { set class OTHER }
        set source_names [lsort -unique [lmap source $sources { instance_name $source }]]
        puts $report [join [list $mode $command $site [join $launch ,] [join $capture ,] $class $name \
            [join [lrange $source_names 0 3] " "]] \t]
        dict incr table [list $command $site [join $launch ,] [join $capture ,] $class]
        incr pairs

        if {$class eq "OTHER" && [incr others] <= 20} {
            lappend faults "FAIL other $mode $site $command [join $launch ,] to [join $capture ,]: $name from [lindex $source_names 0]"
        }
        dict for {clock source} $same {
            lappend faults "FAIL same clock $mode $site $command $clock: $name from $source"
        }
    }
    if {$others > 20} { lappend faults "FAIL other $mode $site $command: [expr {$others - 20}] more endpoints of class OTHER" }
    if {![dict size $captures]} { dict incr table [list $command $site - - none] 0 }
}
close $report

# TABLE
puts [format "%-14s %-16s %-10s %-10s %-13s %9s" command site launch capture class endpoints]
dict for {key count} $table {
    lassign $key command site launch capture class
    puts [format "%-14s %-16s %-10s %-10s %-13s %9d" $command $site $launch $capture $class $count]
}

# PATHS BETWEEN CLOCKS AS THEY STAND
# Every exception is applied, and the worst path to each endpoint between two clocks is either bounded
# by a delay limit or timed against the capturing clock.
foreach exception $exceptions {
    lassign $exception command site arguments
    if {$command ni {set_max_delay set_min_delay}} { held_$command {*}$arguments }
}
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch eq $capture} continue
        foreach side {max min} {
            set ends [find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
            if {![llength $ends]} continue
            set bounded [lmap end $ends { expr {[$end is_path_delay] ? $end : [continue]} }]
            set timed [lmap end $ends { expr {[$end is_path_delay] ? [continue] : $end} }]
            foreach {kind group} [list bounded $bounded timed $timed] {
                if {![llength $group]} continue
                set worst [lindex $group 0]
                foreach end $group { if {[get_property $end slack] < [get_property $worst slack]} { set worst $end } }
                puts [format "CROSSING %s %s to %s %-3s %-7s %4d endpoints, worst slack %7.3f ns at %s" $mode \
                    [get_name $launch] [get_name $capture] $side $kind [llength $group] [get_property $worst slack] \
                    [pin_name [get_property $worst endpoint]]]
            }
        }
    }
}

# VERDICT
puts "EXCEPTIONS $mode: [llength $exceptions] exception commands, $pairs excepted endpoints counted once for each command"
foreach fault $faults { puts $fault }
if {[llength $faults]} {
    puts "EXCEPTIONS FAIL $mode: [llength $faults] findings"
    exit 1
}
puts "EXCEPTIONS PASS $mode"
