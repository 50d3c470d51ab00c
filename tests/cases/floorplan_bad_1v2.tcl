read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_db $::env(DB_IN)
set block [ord::get_db_block]

# PINS AND SCAN LINKS
proc pin_shape {port} {
    set pin [lindex [$port getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$pin getPlacementStatus]
}

proc set_pin_shape {port shape} {
    lassign $shape layer x1 y1 x2 y2 status
    odb::dbBPin_destroy [lindex [$port getBPins] 0]
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
    $pin setPlacementStatus $status
}

proc chain_pin {inst} {
    set pin [$inst findITerm SCD]
    expr {$pin eq "NULL" ? [$inst findITerm D] : $pin}
}

# The next flop or lockup latch of a chain, through the buffers that placement and repair put on it.
proc chain_successor {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match "*dlxtn*" $master])} { return $term }
        if {![regexp {__(buf|bufbuf|clkbuf|dlygate|dlymetal|inv|clkinv)_} $master]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set found [chain_successor [$output getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc chain_members {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while {[set term [chain_successor $net]] ne ""} {
        set inst [$term getInst]
        lappend members $inst
        set net [[$inst findITerm Q] getNet]
    }
    return $members
}

proc relink {term net} {
    $term disconnect
    $term connect $net
}

proc is_lockup {inst} { string match "*dlxtn*" [[$inst getMaster] getName] }

proc flop_count {members} { llength [lmap inst $members { expr {[is_lockup $inst] ? [continue] : $inst} }] }

proc clock_net {inst} { [$inst findITerm CLK] getNet }

# Flops of one clock net, with no lockup latch among them.
proc same_clock {insts} {
    foreach inst $insts { if {[is_lockup $inst]} { return 0 } }
    expr {[llength [lsort -unique [lmap inst $insts { clock_net $inst }]]] == 1}
}

# DAMAGE
# afe_adc_word[1] and afe_adc_word[10] trade places, as in release 1.1's name order.
set first [$block findBTerm "afe_adc_word\[1\]"]
set second [$block findBTerm "afe_adc_word\[10\]"]
set first_shape [pin_shape $first]
set_pin_shape $first [pin_shape $second]
set_pin_shape $second $first_shape

# Every spare cell of the aon domain goes. Each chain closes over its lost flops, so that the chains stay
# whole and only the spare items of the check can fail.
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set kept {}
    set feed ""
    foreach inst [chain_members $index] {
        if {[string match "spare_aon_*" [$inst getName]]} {
            if {$feed eq ""} { set feed [[chain_pin $inst] getNet] }
            continue
        }
        if {$feed ne ""} { relink [chain_pin $inst] $feed; set feed "" }
        lappend kept $inst
    }
    if {$feed ne ""} { relink [$block findBTerm "scan_out\[$index\]"] $feed }
    lappend chains $kept
}
set nets [lmap net [$block getNets] { expr {[string match "spare_aon_*" [$net getName]] ? $net : [continue]} }]
foreach net $nets { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
    if {[string match "spare_aon_*" [$inst getName]]} { $inst setDoNotTouch 0; odb::dbInst_destroy $inst }
}
foreach net $nets { odb::dbNet_destroy $net }

# The chains that lost flops are then shorter by up to four than the others. Flops move one at a time
# from the longest chain to the shortest, each from between two flops of its own clock net to a place
# between two others, until the lengths differ by one at most, as the stitch left them.
while {1} {
    set lengths [lmap members $chains { flop_count $members }]
    set longest [lindex [lsort -integer -decreasing -indices $lengths] 0]
    set shortest [lindex [lsort -integer -indices $lengths] 0]
    if {[lindex $lengths $longest] - [lindex $lengths $shortest] <= 1} break

    set donor [lindex $chains $longest]
    set moved ""
    for {set at [expr {[llength $donor] - 2}]} {$at >= 1} {incr at -1} {
        if {[same_clock [lrange $donor [expr {$at - 1}] [expr {$at + 1}]]]} { set moved $at; break }
    }
    set flop [lindex $donor $moved]
    set taker [lindex $chains $shortest]
    set place ""
    for {set at [expr {[llength $taker] - 1}]} {$at >= 1} {incr at -1} {
        if {[same_clock [list [lindex $taker [expr {$at - 1}]] [lindex $taker $at] $flop]]} { set place $at; break }
    }
    if {$moved eq "" || $place eq ""} { error "no flop can move from chain $longest to chain $shortest" }

    relink [chain_pin [lindex $donor [expr {$moved + 1}]]] [[chain_pin $flop] getNet]
    set after [lindex $taker $place]
    relink [chain_pin $flop] [[chain_pin $after] getNet]
    relink [chain_pin $after] [[$flop findITerm Q] getNet]
    lset chains $longest [lreplace $donor $moved $moved]
    lset chains $shortest [linsert $taker $place $flop]
    puts "moved [$flop getName] from chain $longest to chain $shortest"
}

# A revision tie goes back to PLACED, free to move in a later legalization.
[$block findInst u_regs.u_metal_rev.u_tie_3] setPlacementStatus PLACED

write_def $::env(DEF_FILE)
