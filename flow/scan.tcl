# SCAN TWINS
proc scan_twin {master_name} {
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master_name -> base]} { return "" }
    return "sky130_fd_sc_hd__s$base"
}

proc scan_candidates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[scan_twin [[$inst getMaster] getName]] eq ""} continue
        if {[string match $::scan_skip_pattern [$inst getName]]} continue
        lappend found $inst
    }
    return $found
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc is_tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match "sky130_fd_sc_hd__conb_*" [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# Removes the buffers and ties left driving a net that lost its last load.
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { return }
        set driver $iterm
    }
    if {$driver eq ""} { odb::dbNet_destroy $net; return }
    set inst [$driver getInst]
    if {![regexp {__(buf|clkbuf|conb)_} [[$inst getMaster] getName]]} return
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs { remove_dead_driver $input }
}

proc remove_unloaded_ties {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "sky130_fd_sc_hd__conb_*" [[$inst getMaster] getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $inst }
    }
}

# SWAP
# Masters differ in pins, so each flop is rebuilt under its own name with its old connections.
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $::scan_enable_port]
    set count 0
    foreach inst [scan_candidates] {
        set name [$inst getName]
        set master [$db findMaster [scan_twin [[$inst getMaster] getName]]]
        if {$master eq "NULL"} { error "no scan twin for [[$inst getMaster] getName]" }
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $master $name]
        foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
        [$twin findITerm SCE] connect $enable
        incr count
    }

    # Clock gates inferred in synthesis come with their test enable tied off. The root and SRAM gates keep test_mode.
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match "sky130_fd_sc_hd__sdlclkp_*" [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SCE]
        set net [$pin getNet]
        if {$net eq "NULL" || [is_tie_net $net]} {
            if {$net ne "NULL"} { $pin disconnect }
            $pin connect $enable
            incr gates
        }
    }
    remove_unloaded_ties
    puts "SCAN swapped $count flops, $gates clock gates on $::scan_enable_port"
}

# CLOCK ROOTS
# A flop belongs to the root clock mux that its clock pin traces back to through buffers, inverters and gates.
proc clock_pin {inst} {
    foreach pin {CLK CLK_N GATE GATE_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return "NULL"
}

proc clock_root {inst} {
    set iterm [clock_pin $inst]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match "sky130_fd_sc_hd__mux2*" $master]} { return [$source getName] }
        set iterm "NULL"
        foreach pin {CLK A} {
            if {[$source findITerm $pin] ne "NULL"} { set iterm [$source findITerm $pin]; break }
        }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# STITCH
proc scan_order {insts} {
    set band [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc is_first_stage {inst} { string match $::sync_first_stage_pattern [$inst getName] }

proc output_net {inst} {
    set pin [$inst findITerm Q]
    if {[$pin getNet] eq "NULL"} {
        $pin connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    }
    return [$pin getNet]
}

# Moves the last flop that passes the test to the end of the segment.
proc end_segment_on {segment test} {
    for {set index [expr {[llength $segment] - 1}]} {$index >= 0} {incr index -1} {
        if {[{*}$test [lindex $segment $index]]} {
            set chosen [lindex $segment $index]
            return [concat [lreplace $segment $index $index] [list $chosen]]
        }
    }
    error "scan: no flop can end the segment [lmap inst $segment { $inst getName }]"
}

proc spread_pick {insts test count} {
    set candidates [lmap inst $insts { expr {[{*}$test $inst] ? $inst : [continue]} }]
    if {[llength $candidates] < $count} { error "scan: only [llength $candidates] flops pass $test" }
    set picked {}
    for {set index 0} {$index < $count} {incr index} {
        lappend picked [lindex $candidates [expr {int(($index + 0.5) * [llength $candidates] / $count)}]]
    }
    return $picked
}

# A spare flop never starts or ends a chain or a segment, since its wire to a port or a lockup latch
# could be long and a revision may give its output a load.
proc is_spare {inst} { string match "spare_*" [$inst getName] }
proc can_feed_lockup {inst} { expr {![is_first_stage $inst] && ![is_spare $inst]} }
proc can_end_chain {inst} {
    expr {![is_first_stage $inst] && ![is_spare $inst] && [llength [[output_net $inst] getBTerms]] == 0}
}

proc scan_stitch {chain_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match "sky130_fd_sc_hd__sdf*" [[$inst getMaster] getName]]} { lappend flops $inst }
    }

    # Domains by root, with the clk_aon tree last so that every chain ends there.
    set domains {}
    foreach inst $flops { dict lappend domains [clock_root $inst] $inst }
    set roots [lsort [dict keys $domains]]
    set tail_root [lsearch -inline -glob $roots "*aon*"]
    if {$tail_root eq "" || [lsearch $roots ""] >= 0} { error "scan: clock roots not found ($roots)" }
    set head {}
    foreach root $roots {
        if {$root ne $tail_root} { set head [concat $head [scan_order [dict get $domains $root]]] }
    }
    set tail [scan_order [dict get $domains $tail_root]]

    # Every chain starts and ends on a clk_aon flop, so the scan ports keep one clock in functional mode.
    # Ends are picked first and spread along the tail, since port and synchronizer flops cannot end a chain.
    set chains $::scan_chain_count
    set enders [spread_pick $tail can_end_chain $chains]
    set tail [lmap inst $tail { expr {$inst in $enders ? [continue] : $inst} }]
    set starters [spread_pick $tail can_feed_lockup $chains]
    set tail [lmap inst $tail { expr {$inst in $starters ? [continue] : $inst} }]

    # Chain lengths within one flop of each other, each with its share of the tail.
    set total [llength $flops]
    set head_at 0
    set tail_at 0
    set lockups 0
    set record [open $chain_file w]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set length [expr {$total / $chains + ($chain < $total % $chains)}]
        set tail_length [expr {[llength $tail] / $chains + ($chain < [llength $tail] % $chains)}]
        set head_length [expr {$length - $tail_length - 2}]
        set segments [list [list [lindex $starters $chain]]]
        set segment {}
        set previous_root ""
        foreach inst [lrange $head $head_at [expr {$head_at + $head_length - 1}]] {
            set root [clock_root $inst]
            if {$root ne $previous_root && [llength $segment]} { lappend segments $segment; set segment {} }
            lappend segment $inst
            set previous_root $root
        }
        if {[llength $segment]} { lappend segments $segment }
        set last [llength $segments]
        lappend segments [concat [lrange $tail $tail_at [expr {$tail_at + $tail_length - 1}]] [list [lindex $enders $chain]]]
        incr head_at $head_length
        incr tail_at $tail_length
        for {set index 0} {$index < $last} {incr index} {
            lset segments $index [end_segment_on [lindex $segments $index] can_feed_lockup]
        }

        set feed [port_net "scan_in\[$chain\]"]
        set order {}
        foreach segment $segments {
            if {[llength $order]} {
                # A lockup latch holds the last bit of one tree for half a cycle before the next tree samples it.
                set from [lindex $order end]
                set latch [odb::dbInst_create $block [$db findMaster $::lockup_cell] "scan_lockup_${chain}_[incr lockups]"]
                [$latch findITerm D] connect $feed
                [$latch findITerm GATE_N] connect [[clock_pin $from] getNet]
                set feed [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
                [$latch findITerm Q] connect $feed
                $latch setLocation {*}[$from getLocation]
                $latch setPlacementStatus PLACED
            }
            foreach inst $segment {
                set pin [$inst findITerm SCD]
                if {[$pin getNet] ne "NULL"} { $pin disconnect }
                $pin connect $feed
                set feed [output_net $inst]
                lappend order $inst
            }
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        set old [$out getNet]
        if {$old ne "NULL"} { $out disconnect; remove_dead_driver $old }
        $out connect $feed
        puts $record "$chain [llength $order] [join [lmap inst $order { $inst getName }] { }]"
    }
    close $record
    remove_unloaded_ties
    puts "SCAN stitched $total flops into $chains chains with $lockups lockup latches"
}
