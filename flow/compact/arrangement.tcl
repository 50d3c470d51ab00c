proc top_above_track {top} {
    expr {ceil(($top - $::macro_track_offset) / $::macro_track_pitch) * $::macro_track_pitch + $::macro_track_offset}
}

# MACRO PLACEMENT
# Both weight rows span the core between the west and east clearances. The transmit pair sits in the
# south-east under the east weight columns, and T in the south-west corner, each 60 um from the core edges.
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
    set transmit_width [to_um [[[lindex $transmit 0] getMaster] getWidth]]
    set transmit_height [to_um [[[lindex $transmit 0] getMaster] getHeight]]
    set edge $::macro_edge_clearance
    set gap $::macro_spacing

    # Outer weight columns against the west and east clearances and the middle one halfway between,
    # so that the two gaps share what is left.
    set west [on_grid [expr {$x0 + $edge}] 0.46]
    set east [expr {floor(($x1 - $edge - $weight_width) / 0.46) * 0.46}]
    set columns [list $west [on_grid [expr {($west + $east) / 2}] 0.46] $east]
    set narrow [expr {min([lindex $columns 1] - $west, $east - [lindex $columns 1]) - $weight_width}]
    if {$narrow < $gap} { error [format "weight columns leave a gap of %.1f um, less than %.1f" $narrow $gap] }
    set top [top_on_track [expr {$y1 - $edge}]]
    set lower_top [top_on_track [expr {$top - $weight_height - $::weight_channel}]]
    set lower_y [expr {$lower_top - $weight_height}]
    for {set column 0} {$column < 3} {incr column} {
        place_macro_at [lindex $weights $column] [lindex $columns $column] [expr {$top - $weight_height}] $::upper_weight_orient
        place_macro_at [lindex $weights [expr {$column + 3}]] [lindex $columns $column] $lower_y $::lower_weight_orient
    }

    # Transmit pair against the east clearance and T in the south-west corner, mirrored, so that their
    # port 0 pins lie on the top edge, which is raised onto the SRAM track step.
    set transmit_y [expr {[top_above_track [expr {$y0 + $edge + $transmit_height}]] - $transmit_height}]
    set tap_height [to_um [[$tap getMaster] getHeight]]
    set tap_y [expr {[top_above_track [expr {$y0 + $edge + $tap_height}]] - $tap_height}]
    set x [expr {floor(($x1 - $edge - $transmit_width) / 0.46) * 0.46}]
    foreach inst [lreverse $transmit] {
        place_macro_at $inst $x $transmit_y $::transmit_orient
        set x [expr {floor(($x - $gap - $transmit_width) / 0.46) * 0.46}]
    }
    place_macro_at $tap [on_grid [expr {$x0 + $edge}] 0.46] $tap_y $::tap_orient

    set band [expr {$lower_y - $transmit_y - $transmit_height}]
    if {$band < $gap} { error [format "the band under the weight rows is %.1f um, less than %.1f" $band $gap] }
    puts [format "MACROS placed: weight rows at %.2f and %.2f um, columns at %s, transmit pair from %.2f um, band %.1f um" \
        [expr {$top - $weight_height}] $lower_y [join [lmap value $columns { format %.2f $value }] ", "] \
        [to_um [[[lindex $transmit 0] getBBox] xMin]] $band]
}

# HALOS AND BLOCKAGES
# Hard halos keep cells off the SRAM pins. Soft blockages cover the strips between the weight SRAMs
# and the core edges and the gaps between their columns, so that logic is not placed where only the
# wires to the weight channel pass. The strips beside T stay open for its control registers.
proc macro_blockages {} {
    set core [[ord::get_db_block] getCoreArea]
    set x0 [to_um [$core xMin]]
    set y0 [to_um [$core yMin]]
    set x1 [to_um [$core xMax]]
    set y1 [to_um [$core yMax]]
    set weights [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
    set transmit [macros_of sky130_sram_1kbyte_1rw1r_8x1024_8]
    set taps [macros_of sky130_sram_1kbyte_1rw1r_32x256_8]
    set halo $::macro_halo
    foreach inst [concat $weights $transmit $taps] {
        set box [$inst getBBox]
        blockage [expr {[to_um [$box xMin]] - $halo}] [expr {[to_um [$box yMin]] - $halo}] \
                 [expr {[to_um [$box xMax]] + $halo}] [expr {[to_um [$box yMax]] + $halo}] 0
    }
    set upper [lmap inst [lrange $weights 0 2] { $inst getBBox }]
    set lower [lmap inst [lrange $weights 3 5] { $inst getBBox }]
    blockage $x0 [to_um [[lindex $upper 0] yMax]] $x1 $y1 1
    foreach row [list $upper $lower] {
        set bottom [to_um [[lindex $row 0] yMin]]
        set row_top [to_um [[lindex $row 0] yMax]]
        blockage $x0 $bottom [to_um [[lindex $row 0] xMin]] $row_top 1
        foreach west [lrange $row 0 1] east [lrange $row 1 2] {
            blockage [to_um [$west xMax]] $bottom [to_um [$east xMin]] $row_top 1
        }
        blockage [to_um [[lindex $row 2] xMax]] $bottom $x1 $row_top 1
    }
    set pair_west [to_um [[[lindex $transmit 0] getBBox] xMin]]
    set pair_top [to_um [[[lindex $transmit 0] getBBox] yMax]]
    blockage $pair_west $y0 $x1 [expr {$y0 + $::macro_edge_clearance}] 1
    blockage [to_um [[[lindex $transmit 1] getBBox] xMax]] $y0 $x1 $pair_top 1
    blockage [to_um [[[lindex $transmit 0] getBBox] xMax]] $y0 [to_um [[[lindex $transmit 1] getBBox] xMin]] $pair_top 1
    set tap_box [[lindex $taps 0] getBBox]
    blockage [to_um [$tap_box xMin]] $y0 [to_um [$tap_box xMax]] [to_um [$tap_box yMin]] 1
    access_regions
}

# ACCESS REGIONS
# Where the settings give a depth, the cells that drive the port 0 inputs of a lower-row weight SRAM,
# and the first cells on its read data, are held to a strip of that depth under its port 0 pins. Left
# free, the placer gathers the input drivers with the upper row's in the channel. The strip keeps other
# cells out, so it spans the pins only.
proc access_regions {} {
    if {$::weight_access_depth <= 0} return
    set block [ord::get_db_block]
    set weights [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
    set grouped {}
    foreach inst [lrange $weights 3 5] index {3 4 5} {
        set box [$inst getBBox]
        set xs {}
        set members {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^(din0|dout0|addr0|wmask0|csb0|web0)} $pin]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend xs [[$iterm getBBox] xMin]
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || [[$cell getMaster] isBlock] || [dict exists $grouped [$cell getName]]} continue
                if {[string match dout0* $pin] ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
                dict set grouped [$cell getName] 1
                lappend members $cell
            }
        }
        set top [expr {[$box yMin] - [um $::macro_halo]}]
        set region [odb::dbRegion_create $block weight_access_$index]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [tcl::mathfunc::min {*}$xs] [expr {$top - [um $::weight_access_depth]}] \
            [tcl::mathfunc::max {*}$xs] $top
        set group [odb::dbGroup_create $region weight_access_$index]
        foreach cell $members { $group addInst $cell }
        puts [format "ACCESS W%d strip %.1f um deep under its pins, %d cells" $index $::weight_access_depth [llength $members]]
    }
}

# PIN REGIONS
# AFE pins face the smp logic in the band above T, baseband pins the band above the transmit pair,
# and the south pins the aon logic between T and the transmit pair.
proc pin_regions {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [to_um [$die xMax]]
    set lower_bottom [to_um [[[lindex [macros_of sky130_sram_2kbyte_1rw1r_32x512_8] 3] getBBox] yMin]]
    set tap_box [[lindex [macros_of sky130_sram_1kbyte_1rw1r_32x256_8] 0] getBBox]
    set transmit_box [[lindex [macros_of sky130_sram_1kbyte_1rw1r_8x1024_8] 0] getBBox]
    dict create \
        afe [format "left:%.1f-%.1f" [expr {[to_um [$tap_box yMax]] + 10}] [expr {$lower_bottom - 20}]] \
        bb [format "right:%.1f-%.1f" [expr {[to_um [$transmit_box yMax]] + 10}] [expr {$lower_bottom - 20}]] \
        south [format "bottom:%.1f-%.1f" [expr {[to_um [$tap_box xMax]] + 80}] [expr {[to_um [$transmit_box xMin]] - 80}]]
}

# CLOCK PINS
# clk_smp and clk_bb enter the band at its top, above the AFE and baseband pin groups, so that no data
# pin lies next to a clock pin and the groups keep the rest of the band. clk_scan enters the south edge below the estimated smp root, the centre of the area west of
# the transmit pair and below the weight rows, less T and its clearance. Its feed to the smp root is then
# shorter than the trunk from clk_smp, and shift mode is no later than functional mode in the largest tree.
proc place_clock_pins {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x0 [to_um [$core xMin]]
    set y0 [to_um [$core yMin]]
    set die_width [to_um [[$block getDieArea] xMax]]
    set lower_bottom [to_um [[[lindex [macros_of sky130_sram_2kbyte_1rw1r_32x512_8] 3] getBBox] yMin]]
    set tap_box [[lindex [macros_of sky130_sram_1kbyte_1rw1r_32x256_8] 0] getBBox]
    set tap_east [expr {[to_um [$tap_box xMax]] + $::macro_spacing}]
    set tap_top [to_um [$tap_box yMax]]
    set transmit_box [[lindex [macros_of sky130_sram_1kbyte_1rw1r_8x1024_8] 0] getBBox]
    set transmit_top [to_um [$transmit_box yMax]]
    set transmit_west [to_um [$transmit_box xMin]]

    set area [expr {($transmit_west - $x0) * ($lower_bottom - $y0)}]
    set tap_area [expr {($tap_east - $x0) * ($tap_top + $::macro_spacing - $y0)}]
    set smp_x [expr {($area * ($x0 + $transmit_west) / 2 - $tap_area * ($x0 + $tap_east) / 2) / ($area - $tap_area)}]
    set smp_pin_y [expr {$lower_bottom - 10}]
    set bb_pin_y [expr {$lower_bottom - 10}]

    place_pin -pin_name clk_smp -layer $::pin_layer_horizontal -location [list 0 $smp_pin_y] -force_to_die_boundary
    place_pin -pin_name clk_bb -layer $::pin_layer_horizontal -location [list $die_width $bb_pin_y] -force_to_die_boundary
    place_pin -pin_name clk_scan -layer $::pin_layer_vertical -location [list $smp_x 0] -force_to_die_boundary
    puts [format "CLOCK PINS clk_smp at y %.1f, clk_bb at y %.1f, clk_scan at x %.1f um" $smp_pin_y $bb_pin_y $smp_x]
}
