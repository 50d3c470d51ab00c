# MACRO QUERIES
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }]
}

proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc to_um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc on_grid {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }

proc place_macro_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
}

# Lowers a top edge onto the SRAM track step, so that the macro's pins fall between router tracks.
proc top_on_track {top} {
    expr {floor(($top - $::macro_track_offset) / $::macro_track_pitch) * $::macro_track_pitch + $::macro_track_offset}
}

proc blockage {x1 y1 x2 y2 soft} {
    set block [ord::get_db_block]
    set item [odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]]
    if {$soft} { $item setSoft }
}

# PLACEMENT
proc place_macros {} {
    set core [[ord::get_db_block] getCoreArea]
    set x0 [to_um [$core xMin]]
    set y0 [to_um [$core yMin]]
    set x1 [to_um [$core xMax]]
    set y1 [to_um [$core yMax]]

    set weights [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
    set transmit [macros_of sky130_sram_1kbyte_1rw1r_8x1024_8]
    set taps [macros_of sky130_sram_1kbyte_1rw1r_32x256_8]
    if {[llength $weights] != 6 || [llength $transmit] != 2 || [llength $taps] != 1} {
        error "expected 6 weight, 2 transmit and 1 tap SRAM, found [llength $weights], [llength $transmit], [llength $taps]"
    }
    set tap [lindex $taps 0]
    foreach inst [concat $weights $transmit $taps] { $inst setPlacementStatus UNPLACED }
    set weight_width [to_um [[[lindex $weights 0] getMaster] getWidth]]
    set weight_height [to_um [[[lindex $weights 0] getMaster] getHeight]]
    set tap_width [to_um [[$tap getMaster] getWidth]]
    set tap_height [to_um [[$tap getMaster] getHeight]]
    set transmit_width [to_um [[[lindex $transmit 0] getMaster] getWidth]]
    set transmit_height [to_um [[[lindex $transmit 0] getMaster] getHeight]]

    # Weight rows against the east clearance, with the rest of the width left to the smp logic in the west.
    set edge $::macro_edge_clearance
    set gap $::macro_spacing
    set top [top_on_track [expr {$y1 - $edge}]]
    set columns {}
    set east [expr {$x1 - $edge}]
    for {set column 2} {$column >= 0} {incr column -1} {
        set x [expr {floor(($east - $weight_width) / 0.46) * 0.46}]
        set columns [linsert $columns 0 $x]
        place_macro_at [lindex $weights $column] $x [expr {$top - $weight_height}] R0
        set east [expr {$x - $gap}]
    }
    set west_width [expr {[lindex $columns 0] - $x0}]

    # Lower weight row, mirrored so that both rows face the channel between them.
    set lower_top [top_on_track [expr {$top - $weight_height - $::weight_channel}]]
    set lower_y [expr {$lower_top - $weight_height}]
    for {set column 0} {$column < 3} {incr column} {
        place_macro_at [lindex $weights [expr {$column + 3}]] [lindex $columns $column] $lower_y MX
    }

    # T below the weight rows on the west side, its port 0 controls facing the smp logic and AFE pins.
    set tap_top [top_on_track [expr {$lower_y - $gap}]]
    place_macro_at $tap [on_grid [expr {$x0 + $edge}] 0.46] [expr {$tap_top - $tap_height}] R0

    # Transmit pair right of centre, below the lower weight row.
    set transmit_top [top_on_track [expr {$lower_y - $::transmit_gap}]]
    set transmit_y [expr {$transmit_top - $transmit_height}]
    if {$transmit_y < $y0 + $edge} {
        error [format "transmit SRAMs end %.1f um below the south clearance" [expr {$y0 + $edge - $transmit_y}]]
    }
    set pair_width [expr {2 * $transmit_width + $gap}]
    set x [on_grid [expr {$x0 + $::transmit_centre * ($x1 - $x0) - $pair_width / 2}] 0.46]
    foreach inst $transmit {
        place_macro_at $inst $x $transmit_y R0
        set x [on_grid [expr {$x + $transmit_width + $gap}] 0.46]
    }

    puts [format "MACROS placed: weight rows at %.2f and %.2f um, T at %.2f um, transmit pair at %.2f um, west column %.1f um wide" \
        [expr {$top - $weight_height}] $lower_y [expr {$tap_top - $tap_height}] $transmit_y $west_width]
}

# HALOS AND CHANNEL BLOCKAGES
# Hard halos keep cells off the SRAM pins. Soft blockages leave the narrow channels to buffers,
# since logic placed there congests their mouths.
proc macro_blockages {} {
    set core [[ord::get_db_block] getCoreArea]
    set x1 [to_um [$core xMax]]
    set y1 [to_um [$core yMax]]
    set weights [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
    set transmit [macros_of sky130_sram_1kbyte_1rw1r_8x1024_8]
    set taps [macros_of sky130_sram_1kbyte_1rw1r_32x256_8]
    set box [[lindex $weights 0] getBBox]
    set top [to_um [$box yMax]]
    set upper_y [to_um [$box yMin]]
    set lower_box [[lindex $weights 3] getBBox]
    set lower_top [to_um [$lower_box yMax]]
    set lower_y [to_um [$lower_box yMin]]
    set weight_width [to_um [$box getDX]]
    set columns [lmap inst [lrange $weights 0 2] { to_um [[$inst getBBox] xMin] }]
    set halo $::macro_halo
    foreach inst [concat $weights $transmit $taps] {
        set box [$inst getBBox]
        blockage [expr {[to_um [$box xMin]] - $halo}] [expr {[to_um [$box yMin]] - $halo}] \
                 [expr {[to_um [$box xMax]] + $halo}] [expr {[to_um [$box yMax]] + $halo}] 0
    }
    blockage [lindex $columns 0] $top $x1 $y1 1
    foreach row [list [list $upper_y $top] [list $lower_y $lower_top]] {
        lassign $row bottom row_top
        foreach west [lrange $columns 0 1] east [lrange $columns 1 2] {
            blockage [expr {$west + $weight_width}] $bottom $east $row_top 1
        }
        blockage [expr {[lindex $columns 2] + $weight_width}] $bottom $x1 $row_top 1
    }
}
