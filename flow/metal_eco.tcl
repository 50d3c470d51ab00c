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
    return [dict get {flop Q nor2 Y nand2 Y and2 X or2 X inv Y xor2 X mux2 X buf X} $type]
}

# ASSIGNMENT
# Each patch cell takes the spare that the assignment script chose for it (PATCH_ASSIGNMENT).
source $::env(PATCH_ASSIGNMENT)
set assigned [dict create]
foreach {name spare} $patch_assignment {
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} { error "no spare $spare for $name" }
    dict set assigned $name $inst
}
foreach {name type pins} $patch_cells {
    if {![dict exists $assigned $name]} { error "no spare assigned to $name" }
}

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
        } elseif {$source eq "tie:low"} {
            regexp {^(spare_[a-z]+_[0-9]+)_} [$inst getName] -> group
            set net [net_named ${group}_logic_low]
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
foreach {target cell} $patch_cuts {
    set patch_inst [dict get $assigned $cell]
    set new_net [dict get $output_net $cell]
    if {[regexp {^(.*)/([^/]+)$} $target -> inst_name pin_name]} {
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        mark [$iterm getNet]
        $iterm disconnect
        $iterm connect $new_net
        continue
    }
    set net [net_named $target]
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
