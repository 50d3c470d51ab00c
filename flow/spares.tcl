source flow/clock_trunk.tcl

# DOMAINS
# A register belongs to the root clock mux that its clock traces back to, an SRAM to the unit that
# holds it, and a logic cell to the registers and SRAMs that it feeds, first found first.
proc domain_of_root {root} {
    foreach domain {smp bb aon} {
        if {[string match "u_${domain}_clock_mux*" $root]} { return $domain }
    }
    return ""
}

proc is_sequential {master} {
    regexp {__(s?df|dl[xr]|edf|sedf|s?dlclkp)} [$master getName]
}

proc is_logic {master} {
    if {[$master isBlock] || [is_sequential $master]} { return 0 }
    expr {![regexp {__(conb|tap|fill|decap|diode)} [$master getName]]}
}

proc cell_domains {} {
    set block [ord::get_db_block]
    set domains [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set domain [expr {[string match "u_bb.*" [$inst getName]] ? "bb" : "smp"}]
        } elseif {[is_sequential $master]} {
            set domain [domain_of_root [clock_root $inst]]
        } else {
            continue
        }
        if {$domain eq ""} continue
        dict set domains [$inst getName] $domain
        lappend queue $inst $domain
    }
    while {[llength $queue]} {
        set next {}
        foreach {inst domain} $queue {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set source [$driver getInst]
                    if {![is_logic [$source getMaster]] || [dict exists $domains [$source getName]]} continue
                    dict set domains [$source getName] $domain
                    lappend next $source $domain
                }
            }
        }
        set queue $next
    }
    return $domains
}

# Locations in um of a domain's logic cells, or of its registers, clock gates and SRAM clock pins. The logic cells are
# the gates that synthesis made, which a fix would change, and not the buffers and inverters that
# placement and repair put on long wires.
proc is_design_logic {inst} {
    expr {[is_logic [$inst getMaster]] && [regexp {^_[0-9]+_$} [$inst getName]]}
}

proc domain_points {domains domain {kind logic}} {
    set block [ord::get_db_block]
    set points {}
    dict for {name cell_domain} $domains {
        if {$cell_domain ne $domain} continue
        set inst [$block findInst $name]
        set master [$inst getMaster]
        if {$kind eq "logic" ? ![is_design_logic $inst] : ![$master isBlock] && ![is_sequential $master]} continue
        if {[$master isBlock]} {
            if {$kind eq "logic"} continue
            lassign [pin_location [$inst findITerm clk0]] x y
            lappend points [list $x $y]
            continue
        }
        lassign [$inst getLocation] x y
        lappend points [list [to_um $x] [to_um $y]]
    }
    return $points
}

# Farthest distance from any point to its nearest centre, Manhattan.
proc nearest_distances {points centres} {
    set distances {}
    foreach point $points {
        lassign $point x y
        set best 1e12
        foreach centre $centres {
            lassign $centre cx cy
            set best [expr {min($best, abs($x - $cx) + abs($y - $cy))}]
        }
        lappend distances $best
    }
    return $distances
}

proc nearest_site {sites point} {
    lindex $sites [lindex [lsort -real -indices [nearest_distances $sites [list $point]]] 0]
}

# GROUP CENTRES
# Groups sit at registers, clock gates or SRAM clock pins of their domain, among the pipelines that a fix would extend,
# so that their flops never widen the spread of the domain's clock sinks. Starting at the register nearest the
# domain's centre, the register nearest the logic cell farthest from every group so far is added,
# until every logic cell is within reach and the domain has its least number of groups.
proc mean_point {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points { lassign $point x y; set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}] }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc group_centres {points sites least reach {centres {}}} {
    if {![llength $centres]} { set centres [list [nearest_site $sites [mean_point $points]]] }
    set kept [llength $centres]
    # A cell whose nearest site already has a group lies beyond the reach of every site: it is left
    # to the far reach, which the group's strongest buffer covers.
    set far [dict create]
    while {1} {
        set distances [nearest_distances $points $centres]
        set site ""
        foreach index [lsort -real -decreasing -indices $distances] {
            if {[lindex $distances $index] <= $reach} break
            if {[dict exists $far $index]} continue
            set candidate [nearest_site $sites [lindex $points $index]]
            if {$candidate ni $centres} { set site $candidate; break }
            dict set far $index 1
        }
        if {$site eq ""} {
            if {[llength $centres] >= $least} break
            set site [lindex $sites [lindex [lsort -real -decreasing -indices [nearest_distances $sites $centres]] 0]]
        }
        lappend centres $site
    }

    # A later centre can make an earlier one unneeded: drop such centres, newest first, while every
    # cell stays within reach and the least number remains.
    set covered {}
    set beyond {}
    set index 0
    foreach point $points {
        if {[dict exists $far $index]} { lappend beyond $point } else { lappend covered $point }
        incr index
    }
    set limit [expr {max($reach, [tcl::mathfunc::max 0 {*}[nearest_distances $covered $centres]])}]
    set far_limit [tcl::mathfunc::max 0 {*}[nearest_distances $beyond $centres]]
    for {set index [expr {[llength $centres] - 1}]} {$index >= $kept && [llength $centres] > $least} {incr index -1} {
        set fewer [lreplace $centres $index $index]
        if {[tcl::mathfunc::max 0 {*}[nearest_distances $covered $fewer]] > $limit} continue
        if {[tcl::mathfunc::max 0 {*}[nearest_distances $beyond $fewer]] > $far_limit} continue
        set centres $fewer
    }
    return [list $centres $beyond]
}

# ANCHORS
# The pipelines that the largest fix on record extended get groups of their own first, at their own
# registers, spread by the same farthest-point rule, so that a fix of that size finds its flops there.
proc anchor_sites {pattern} {
    set sites {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![is_sequential $master]} continue
        if {![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
        lassign [$inst getLocation] x y
        lappend sites [list [to_um $x] [to_um $y]]
    }
    if {![llength $sites]} { error "spares: no register matches the anchor $pattern" }
    return $sites
}

proc anchor_centres {domain} {
    set centres {}
    if {![dict exists $::spare_anchors $domain]} { return $centres }
    foreach {pattern flops} [dict get $::spare_anchors $domain] {
        set sites [anchor_sites $pattern]
        set mine [list [nearest_site $sites [mean_point $sites]]]
        while {[llength $mine] * $::spare_cluster < $flops} {
            set distances [nearest_distances $sites $mine]
            lappend mine [lindex $sites [lindex [lsort -real -decreasing -indices $distances] 0]]
        }
        lappend centres {*}$mine
    }
    return $centres
}

# INSERTION
proc spare_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc add_spare {name master_name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Ties every open signal input of the cell to the given net. A diode keeps its pin open for the net
# that a revision gives it.
proc tie_inputs {inst net} {
    if {[string match "*__diode_*" [[$inst getMaster] getName]]} return
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { $iterm connect $net }
    }
}

# The clock net that a domain's registers hang on before the tree: the root gate's output for smp
# and bb, the root mux output for aon.
proc domain_clock_net {domain} {
    set block [ord::get_db_block]
    set gate [$block findInst u_${domain}_root_gate.u_cell]
    if {$gate ne "NULL"} { return [[$gate findITerm GCLK] getNet] }
    return [[[$block findInst u_${domain}_clock_mux.u_cell] findITerm X] getNet]
}

# Spare flops sit on their domain's clock and scan enable, with D tied low and the reset tied off, so
# the scan stitch and the clock tree take them as they take every register. The logic cells beside
# them have their inputs tied low and their outputs open.
proc insert_spares {report_file} {
    set domains [cell_domains]
    set enable [port_net $::scan_enable_port]
    set report [open $report_file w]
    puts $report "domain group x_um y_um flops cells"
    dict for {domain least} $::spare_flops {
        set groups [expr {($least + $::spare_cluster - 1) / $::spare_cluster}]
        set points [domain_points $domains $domain]
        set sites [domain_points $domains $domain registers]
        set reach [dict get $::spare_reach $domain]
        # Where the settings allow it, a logic cell with no register of its domain within twice the reach
        # is a site of its own, so that a group can stand beside it.
        if {$::spare_lonely_sites} {
            foreach point $points distance [nearest_distances $points $sites] {
                if {$distance > 2 * $reach} { lappend sites $point }
            }
        }
        lassign [group_centres $points $sites $groups [expr {$reach - $::spare_margin}] [anchor_centres $domain]] centres beyond
        set clock [domain_clock_net $domain]
        set far_points [lmap point $points { expr {$point in $beyond ? [continue] : $point} }]
        set farthest [tcl::mathfunc::max 0 {*}[nearest_distances $far_points $centres]]
        set far_farthest [tcl::mathfunc::max 0 {*}[nearest_distances $beyond $centres]]
        set group 0
        foreach centre $centres {
            lassign $centre x y
            set prefix [format "spare_%s_%02d" $domain $group]
            set flop_tie [add_spare ${prefix}_flop_tie sky130_fd_sc_hd__conb_1 $x $y]
            set logic_tie [add_spare ${prefix}_logic_tie sky130_fd_sc_hd__conb_1 $x $y]
            set low [spare_net ${prefix}_flop_low]
            set high [spare_net ${prefix}_flop_high]
            [$flop_tie findITerm LO] connect $low
            [$flop_tie findITerm HI] connect $high
            set logic_low [spare_net ${prefix}_logic_low]
            [$logic_tie findITerm LO] connect $logic_low
            set cells 2
            for {set index 0} {$index < $::spare_cluster} {incr index} {
                set flop [add_spare ${prefix}_flop$index $::spare_flop_cell $x $y]
                [$flop findITerm CLK] connect $clock
                [$flop findITerm SCE] connect $enable
                [$flop findITerm RESET_B] connect $high
                [$flop findITerm D] connect $low
                incr cells
            }
            foreach {master_name count} $::spare_logic {
                regexp {__([a-z0-9]+)_[0-9]+$} $master_name -> kind
                for {set index 0} {$index < $count} {incr index} {
                    tie_inputs [add_spare ${prefix}_${kind}_$index $master_name $x $y] $logic_low
                    incr cells
                }
            }
            # Ties and gates are held against repair once connected. The flops stay open to the stitch
            # and the tree, which connect their scan input and clock.
            foreach inst [[ord::get_db_block] getInsts] {
                set name [$inst getName]
                if {[string match ${prefix}_* $name] && ![string match ${prefix}_flop\[0-9\]* $name]} { $inst setDoNotTouch 1 }
            }
            foreach net [list $low $high $logic_low] { $net setDoNotTouch 1 }
            puts $report [format "%s %d %.1f %.1f %d %d" $domain $group $x $y $::spare_cluster $cells]
            incr group
        }
        puts [format "SPARES %s: %d groups, %d flops, farthest logic cell %.0f um from a group (reach %.0f um), %d logic cells, %d with no site within reach, farthest of them %.0f um" \
            $domain $group [expr {$group * $::spare_cluster}] $farthest $reach [llength $points] [llength $beyond] $far_farthest]
    }
    close $report
}

# METAL REVISION TIES
# The tie cells of the revision field are placed beside the register port's read register of their
# bit and held there, so that a metal-only revision finds each one where the plan says.
proc place_metal_rev {} {
    if {$::metal_rev_pattern eq ""} return
    set block [ord::get_db_block]
    set ties [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[string match $::metal_rev_pattern [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    if {[llength $ties] != 8} { error "metal revision: [llength $ties] tie cells match $::metal_rev_pattern, 8 expected" }
    # Names from the netlist keep their escaped brackets in the database.
    set read_registers [dict create]
    foreach other [$block getInsts] {
        if {[regexp {^u_regs\.rdata_q\[([0-9]+)\]} [string map {\\ ""} [$other getName]] -> index]} {
            dict set read_registers $index [$other getName]
        }
    }
    foreach name $ties {
        set inst [$block findInst $name]
        regexp {([0-9]+)$} $name -> bit
        if {![dict exists $read_registers [expr {$bit + 8}]]} { error "metal revision: no read register for bit $bit" }
        set register [dict get $read_registers [expr {$bit + 8}]]
        lassign [[$block findInst $register] getLocation] x y
        $inst setLocation $x [expr {$y + [um 5.44]}]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        set driven 0
        foreach pin {LO HI} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
            $net setDoNotTouch 1
            incr driven
        }
        if {$driven != 1} { error "metal revision: $name drives $driven nets, 1 expected" }
        puts [format "METAL REV %s at %.1f %.1f um beside %s" $name [to_um $x] [to_um [expr {$y + [um 5.44]}]] $register]
    }
}

