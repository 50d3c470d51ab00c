source flow/config.tcl
source $metal_patch
set out $::env(STAGE_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "no net $name in the start database" }
    return $net
}

proc output_pin {type} {
    return [dict get {flop Q nor2 Y nand2 Y and2 X or2 X inv Y xor2 X mux2 X} $type]
}

# SPARE CELLS OF THE CHOSEN GROUPS
set spare_pattern {flop {flop[0-9]} nor2 nor2_* nand2 nand2_* and2 and2_* or2 or2_* inv inv_* xor2 xor2_* mux2 mux2_*}
set free [dict create]
foreach group $metal_spare_groups {
    dict for {type pattern} $spare_pattern {
        foreach inst [$block getInsts] {
            if {[string match ${group}_$pattern [$inst getName]]} { dict lappend free $type $inst }
        }
    }
}

# PLACE THE PATCH ON PAPER
# Each cell starts at the centre of the release 1.2 pins it reads or drives and settles at the mean of its
# neighbours, then takes the nearest free spare of its type, in table order.
set fixed_points [dict create]
set links [dict create]
foreach {name type pins} $patch_cells {
    dict for {pin source} $pins {
        if {[string match net:* $source]} {
            set net [net_named [string range $source 4 end]]
            foreach iterm [$net getITerms] { dict lappend fixed_points $name [location [$iterm getInst]] }
        } else {
            dict lappend links $name $source
            dict lappend links $source $name
        }
    }
}
foreach {net cell} $patch_cuts {
    foreach iterm [[net_named $net] getITerms] { dict lappend fixed_points $cell [location [$iterm getInst]] }
}
set all_x 0.0
set all_y 0.0
set count 0
dict for {name points} $fixed_points {
    foreach point $points { set all_x [expr {$all_x + [lindex $point 0]}]; set all_y [expr {$all_y + [lindex $point 1]}]; incr count }
}
set centre [list [expr {$all_x / $count}] [expr {$all_y / $count}]]
set position [dict create]
foreach {name type pins} $patch_cells { dict set position $name $centre }
for {set round 0} {$round < 50} {incr round} {
    foreach {name type pins} $patch_cells {
        set points {}
        if {[dict exists $fixed_points $name]} { set points [dict get $fixed_points $name] }
        if {[dict exists $links $name]} {
            foreach other [dict get $links $name] { lappend points [dict get $position $other] }
        }
        set x 0.0
        set y 0.0
        foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
        dict set position $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

set assigned [dict create]
foreach {name type pins} $patch_cells {
    lassign [dict get $position $name] x y
    set best ""
    set best_distance 1e30
    foreach inst [dict get $free $type] {
        lassign [location $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    if {$best eq ""} { error "no free spare $type for $name" }
    dict set assigned $name $best
    dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
}

# IMPROVE THE ASSIGNMENT
# Annealing over swaps of cells of one type and moves to free spares. A net is charged its half-perimeter,
# and four times the length by which it passes the reach, since a long met3 run to a spare gate breaks
# the antenna rule beyond what its group's diodes cure. The cut nets count three times, since they carry
# existing paths.
proc patch_nets {} {
    upvar patch_cells patch_cells patch_cuts patch_cuts
    set nets {}
    foreach {name type pins} $patch_cells {
        set members [list $name]
        foreach {other other_type other_pins} $patch_cells {
            dict for {pin source} $other_pins { if {$source eq $name} { lappend members $other } }
        }
        lappend nets [list 1 $members {}]
        dict for {pin source} $pins {
            if {[string match net:* $source]} {
                set points {}
                foreach iterm [[net_named [string range $source 4 end]] getITerms] {
                    lappend points [location [$iterm getInst]]
                }
                lappend nets [list 1 [list $name] $points]
            }
        }
    }
    foreach {net cell} $patch_cuts {
        set points {}
        foreach iterm [[net_named $net] getITerms] { lappend points [location [$iterm getInst]] }
        lappend nets [list 3 [list $cell] $points]
    }
    return $nets
}

proc net_length {net places} {
    lassign $net weight members points
    foreach member $members { lappend points [dict get $places $member] }
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc patch_cost {nets places reach} {
    set total 0.0
    foreach net $nets {
        set length [net_length $net $places]
        set total [expr {$total + [lindex $net 0] * ($length + 4.0 * max(0.0, $length - $reach))}]
    }
    return $total
}

set nets [patch_nets]
set places [dict create]
dict for {name inst} $assigned { dict set places $name [location $inst] }
set cost [patch_cost $nets $places $metal_net_reach]
puts [format "PATCH cost before annealing %.0f" $cost]
set names {}
set types [dict create]
foreach {name type pins} $patch_cells { lappend names $name; dict set types $name $type }
expr {srand(1)}
set temperature 200.0
for {set step 0} {$step < $metal_anneal_steps} {incr step} {
    set name [lindex $names [expr {int(rand() * [llength $names])}]]
    set type [dict get $types $name]
    set candidates [dict get $free $type]
    foreach other $names {
        if {[dict get $types $other] eq $type && $other ne $name} { lappend candidates $other }
    }
    if {[llength $candidates] == 0} { continue }
    set candidate [lindex $candidates [expr {int(rand() * [llength $candidates])}]]
    set trial $places
    if {[dict exists $assigned $candidate]} {
        dict set trial $name [dict get $places $candidate]
        dict set trial $candidate [dict get $places $name]
    } else {
        dict set trial $name [location $candidate]
    }
    set trial_cost [patch_cost $nets $trial $metal_net_reach]
    set delta [expr {$trial_cost - $cost}]
    if {$delta < 0 || rand() < exp(-$delta / $temperature)} {
        set mine [dict get $assigned $name]
        if {[dict exists $assigned $candidate]} {
            dict set assigned $name [dict get $assigned $candidate]
            dict set assigned $candidate $mine
        } else {
            dict set assigned $name $candidate
            dict set free $type [concat [lsearch -all -inline -not -exact [dict get $free $type] $candidate] \
                [list $mine]]
        }
        set places $trial
        set cost $trial_cost
    }
    set temperature [expr {$temperature * 0.9995}]
}
set longest 0.0
foreach net $nets { set longest [expr {max($longest, [net_length $net $places])}] }
puts [format "PATCH cost after annealing %.0f, longest net %.0f um" $cost $longest]

# CHANGED NETS
# Every net that gains or loses a pin is rerouted, and only those. Each must be free of via3 and met4
# in the start database, so that the held layers keep every shape.
set changed [dict create]
proc mark {net} {
    upvar changed changed
    if {$net ne "NULL"} { dict set changed [$net getName] 1 }
}

# OUTPUT NETS
set output_net [dict create]
foreach {name type pins} $patch_cells {
    set inst [dict get $assigned $name]
    set iterm [$inst findITerm [output_pin $type]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block u_bb.$name]
        $iterm connect $net
    }
    dict set output_net $name $net
    mark $net
}

# INPUTS
foreach {name type pins} $patch_cells {
    set inst [dict get $assigned $name]
    if {$type eq "flop"} { dict set pins RESET_B net:$metal_reset_net }
    dict for {pin source} $pins {
        if {[string match net:* $source]} {
            set net [net_named [string range $source 4 end]]
        } else {
            set net [dict get $output_net $source]
        }
        set iterm [$inst findITerm $pin]
        mark [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        mark $net
    }
}

# CUTS
foreach {net_name cell} $patch_cuts {
    set net [net_named $net_name]
    set patch_inst [dict get $assigned $cell]
    set new_net [dict get $output_net $cell]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $patch_inst} { continue }
        $iterm disconnect
        $iterm connect $new_net
    }
    mark $net
}

# METAL_REV
foreach bit $metal_rev_high {
    set tie [$block findInst u_regs.u_metal_rev.u_tie_$bit]
    set low [[$tie findITerm LO] getNet]
    set high [[$tie findITerm HI] getNet]
    if {$high eq "NULL"} {
        set high [odb::dbNet_create $block u_regs.u_metal_rev.u_tie_${bit}_HI]
        [$tie findITerm HI] connect $high
    }
    foreach iterm [$low getITerms] {
        if {[$iterm getInst] eq $tie} { continue }
        $iterm disconnect
        $iterm connect $high
    }
    mark $low
    mark $high
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
dict for {name flag} $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} { continue }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {$layer in $metal_held_layers} { error "changed net $name has a $layer shape in the start database" }
        }
    }
}

# RECORD
set record [open $out/changes.txt w]
foreach {name type pins} $patch_cells {
    set inst [dict get $assigned $name]
    lassign [location $inst] x y
    puts $record [format "cell %-20s %-6s %-26s %8.1f %8.1f" $name $type [$inst getName] $x $y]
}
foreach name [lsort [dict keys $changed]] { puts $record "net $name" }
close $record
puts "PATCH [expr {[llength $patch_cells] / 3}] cells, [dict size $changed] changed nets"

source flow/metal_route.tcl
