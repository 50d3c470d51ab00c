source flow/config.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
proc to_um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# MACRO EDGES
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [to_um [[$inst getBBox] xMin]] [$inst getBBox]] }
    }
    lmap item [lsort -real -index 0 $found] { lindex $item 1 }
}
set weights [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
set lower [lmap box $weights { expr {[$box yMin] < [[lindex $weights end] yMax] / 1.5 ? $box : [continue]} }]
set upper [lmap box $weights { expr {$box in $lower ? [continue] : $box} }]
set transmit [macros_of sky130_sram_1kbyte_1rw1r_8x1024_8]
set lower_top [to_um [[lindex $lower 0] yMax]]
set lower_bottom [to_um [[lindex $lower 0] yMin]]
set upper_bottom [to_um [[lindex $upper 0] yMin]]
set transmit_west [to_um [[lindex $transmit 0] xMin]]
set transmit_top [to_um [[lindex $transmit 0] yMax]]

# PIN POSITIONS OF EVERY SIGNAL NET
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend points [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    return $points
}

# CROSSINGS
# A net crosses the lower weight row when it has pins on both sides of it, and a cut of the weight
# channel when it has pins in the channel on both sides of the cut. The band cut separates the south
# area west of the transmit pair from the area above and east of it.
set row_crossing 0
set band_crossing 0
set cuts [lmap west [lrange $upper 0 end-1] east [lrange $upper 1 end] { expr {([to_um [$west xMax]] + [to_um [$east xMin]]) / 2} }]
set cut_counts [lmap cut $cuts { expr 0 }]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set points [net_points $net]
    if {[llength $points] < 2} continue
    set above 0
    set below 0
    set west 0
    set east 0
    set channel_xs {}
    foreach point $points {
        lassign $point x y
        if {$y >= $lower_top} { incr above }
        if {$y <= $lower_bottom} {
            incr below
            if {$x < $transmit_west} { incr west } else { incr east }
        }
        if {$y >= $lower_top - 20 && $y <= $upper_bottom + 20} { lappend channel_xs $x }
    }
    if {$above && $below} { incr row_crossing }
    if {$west && $east} { incr band_crossing }
    if {[llength $channel_xs] > 1} {
        set low [tcl::mathfunc::min {*}$channel_xs]
        set high [tcl::mathfunc::max {*}$channel_xs]
        set index 0
        foreach cut $cuts {
            if {$low < $cut && $high > $cut} { lset cut_counts $index [expr {[lindex $cut_counts $index] + 1}] }
            incr index
        }
    }
}
puts [format "DEMAND lower weight row crossed by %d nets" $row_crossing]
puts [format "DEMAND south area west and east of x = %.1f um joined by %d nets" $transmit_west $band_crossing]
foreach cut $cuts count $cut_counts { puts [format "DEMAND weight channel cut at x = %.1f um crossed by %d nets" $cut $count] }
