# CLOCK PINS
# Each clock pin sits on its own edge where that edge is nearest to the root that the clock tree
# script will find from the sinks. The roots are estimated here from the macros alone: smp in the
# middle of the region below the weight rows and west of the transmit SRAMs, bb in the middle of the
# weight channel. clk_scan takes the point of the south edge whose longest way to the smp and bb
# roots is shortest. That point lies under the transmit pair, so the pin moves to the gap between
# the two transmit SRAMs, which gives the feed to the bb root a straight way north, or, where the
# settings ask for it, just west of the pair, which shortens the feed to the smp root instead.
proc place_clock_pins {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x0 [to_um [$core xMin]]
    set y0 [to_um [$core yMin]]
    set die [$block getDieArea]
    set die_width [to_um [$die xMax]]
    set weights [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
    set transmit [macros_of sky130_sram_1kbyte_1rw1r_8x1024_8]
    set upper [[lindex $weights 0] getBBox]
    set lower [[lindex $weights 3] getBBox]
    set east_column [[lindex $weights 2] getBBox]
    set transmit_west [to_um [[[lindex $transmit 0] getBBox] xMin]]

    set smp_x [expr {($x0 + $transmit_west) / 2}]
    set smp_y [expr {($y0 + [to_um [$lower yMin]]) / 2}]
    set bb_x [expr {([to_um [$upper xMin]] + [to_um [$east_column xMax]]) / 2}]
    set bb_y [expr {([to_um [$lower yMax]] + [to_um [$upper yMin]]) / 2}]
    set scan_x [expr {($bb_x + $bb_y + $smp_x - $smp_y) / 2}]
    set transmit_boxes [lmap inst $transmit { $inst getBBox }]
    if {$scan_x > [to_um [[lindex $transmit_boxes 0] xMin]] && $scan_x < [to_um [[lindex $transmit_boxes end] xMax]]} {
        set scan_x [expr {([to_um [[lindex $transmit_boxes 0] xMax]] + [to_um [[lindex $transmit_boxes end] xMin]]) / 2}]
        if {$::scan_pin_place eq "west"} { set scan_x [expr {[to_um [[lindex $transmit_boxes 0] xMin]] - 30.0}] }
    }

    place_pin -pin_name clk_smp -layer $::pin_layer_horizontal -location [list 0 $smp_y] -force_to_die_boundary
    place_pin -pin_name clk_bb -layer $::pin_layer_horizontal -location [list $die_width $bb_y] -force_to_die_boundary
    place_pin -pin_name clk_scan -layer $::pin_layer_vertical -location [list $scan_x 0] -force_to_die_boundary
    puts [format "CLOCK PINS clk_smp at y %.1f, clk_bb at y %.1f, clk_scan at x %.1f um" $smp_y $bb_y $scan_x]
}

# PIN REGIONS
# AFE pins face the smp logic on the west edge, beside T, baseband pins the tone canceller on the east edge,
# and the register port, handshakes and test pins the aon logic on the south edge.
proc pin_regions {} {
    set die [[ord::get_db_block] getDieArea]
    set width [to_um [$die xMax]]
    set height [to_um [$die yMax]]
    set lower_row [lindex [macros_of sky130_sram_2kbyte_1rw1r_32x512_8] 3]
    dict create \
        afe [format "left:%.1f-%.1f" [expr {0.30 * $height}] [expr {0.75 * $height}]] \
        bb [format "right:%.1f-%.1f" [expr {0.10 * $height}] [expr {[to_um [[$lower_row getBBox] yMin]] - 40}]] \
        south [format "bottom:%.1f-%.1f" [expr {0.25 * $width}] [expr {0.75 * $width}]]
}

# BUS ORDER
# A bus pattern expands to its ports in bit order where the settings ask for it, since the ports of a
# pattern otherwise come in the order of their names ([0], [10], [11], [1]).
proc ordered_pins {patterns} {
    if {$::pin_bit_order ne "number"} { return $patterns }
    set names {}
    foreach pattern $patterns {
        if {![string match {*\[\*\]} $pattern]} { lappend names $pattern; continue }
        set ports {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            regexp {\[([0-9]+)\]$} $name -> bit
            lappend ports [list $bit $name]
        }
        lappend names {*}[lmap item [lsort -integer -index 0 $ports] { lindex $item 1 }]
    }
    return $names
}

# PIN PLACEMENT
proc place_ports {} {
    set regions [pin_regions]
    place_clock_pins

    set afe {afe_tx_word[*] afe_tx_strobe afe_adc_word[*] afe_adc_strobe afe_rep_word[*] afe_rep_strobe}
    set_io_pin_constraint -region [dict get $regions afe] -pin_names $afe
    set_io_pin_constraint -group -order -pin_names [ordered_pins $afe]

    set bb {bb_smp_data[*] bb_smp_valid bb_smp_ready bb_bin_in_re[*] bb_bin_in_im[*] bb_bin_in_last bb_bin_in_valid bb_bin_in_ready
            bb_bin_out_re[*] bb_bin_out_im[*] bb_bin_out_last bb_bin_out_valid bb_bin_out_ready
            bb_tone_data[*] bb_tone_last bb_tone_valid bb_tone_ready}
    set_io_pin_constraint -region [dict get $regions bb] -pin_names $bb
    set_io_pin_constraint -group -order -pin_names [ordered_pins $bb]

    set south {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_error reg_rdata[*] clk_aon
               pwr_smp_stop_req pwr_smp_clk_good pwr_smp_stopped pwr_bb_stop_req pwr_bb_clk_good pwr_bb_stopped
               rst_n mains_zc test_mode scan_en scan_in[*] scan_out[*]}
    set_io_pin_constraint -region [dict get $regions south] -pin_names $south
    set_io_pin_constraint -group -order -pin_names [ordered_pins $south]

    # Where the settings give a clearance, the edge beside each clock pin that stands alone stays free.
    set exclude {}
    if {$::clock_pin_clearance > 0} {
        foreach {clock edge} {clk_smp left clk_bb right clk_scan bottom} {
            set box [[lindex [[[ord::get_db_block] findBTerm $clock] getBPins] 0] getBBox]
            set centre [to_um [expr {$edge eq "bottom" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
            lappend exclude -exclude [format "%s:%.2f-%.2f" $edge [expr {$centre - $::clock_pin_clearance}] \
                [expr {$centre + $::clock_pin_clearance}]]
        }
    }
    place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks \
        {*}$exclude
}

# A release that keeps an earlier layout's pins gets each pin's shape back from that layout.
proc place_pin_shapes {shapes} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    foreach shape $shapes {
        lassign $shape name layer x1 y1 x2 y2 status
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "pins: no port $name" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    }
    set signals [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]
    if {[llength $signals] != [llength $shapes]} { error "pins: [llength $shapes] shapes for [llength $signals] ports" }
    puts "PINS [llength $shapes] placed from the earlier layout"
}
