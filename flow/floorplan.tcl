source flow/setup.tcl
source flow/macros.tcl
source flow/pins.tcl
if {$arrangement_script ne ""} { source $arrangement_script }
source flow/scan.tcl
set out $::env(STAGE_DIR)
file mkdir $out

# AREA
# Utilization counts standard cells with taps, scan flops and macros against the core.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    set cell_area [expr {$cell_area + $area}]
}
set scan_area 0.0
foreach inst [scan_candidates] {
    set master [$inst getMaster]
    set twin [$db findMaster [scan_twin [$master getName]]]
    set scan_area [expr {$scan_area + [to_um [expr {[$twin getWidth] - [$master getWidth]}]] * [to_um [$master getHeight]]}]
}
puts [format "AREA cells %.0f um2, scan addition %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]

# OUTLINE
proc make_outline {width height} {
    set site_width 0.46
    set row_height 2.72
    set width [expr {ceil($width / $site_width) * $site_width}]
    set height [expr {ceil($height / $row_height) * $row_height}]
    set margin_x [expr {ceil($::core_margin / $site_width) * $site_width}]
    set margin_y [expr {ceil($::core_margin / $row_height) * $row_height}]
    initialize_floorplan -site $::site \
        -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
        -core_area [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
    make_tracks
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    place_macros
    tapcell -distance $::tap_distance -tapcell_master $::tap_cell \
        -halo_width_x $::macro_halo -halo_width_y $::macro_halo
}

proc tap_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $::tap_cell} {
            set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        }
    }
    return $area
}

proc remove_taps {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::tap_cell} { odb::dbInst_destroy $inst }
    }
}

if {[llength $core_size]} {
    lassign $core_size core_width core_height
    make_outline $core_width $core_height
} else {
    # Taps scale with the free row area, so the core is sized twice: once without them, once with the measured share.
    set used [expr {$cell_area + $scan_area + $macro_area}]
    set core [expr {$used / $core_utilization}]
    make_outline [expr {sqrt($core * $core_aspect)}] [expr {sqrt($core / $core_aspect)}]
    set tap_share [expr {[tap_area] / ($core - $macro_area)}]
    remove_taps
    set core [expr {($used - $tap_share * $macro_area) / ($core_utilization - $tap_share)}]
    make_outline [expr {sqrt($core * $core_aspect)}] [expr {sqrt($core / $core_aspect)}]
}
set core_box [[ord::get_db_block] getCoreArea]
set core_width [to_um [$core_box dx]]
set core_height [to_um [$core_box dy]]
set utilization [expr {($cell_area + $scan_area + [tap_area] + $macro_area) / ($core_width * $core_height)}]
puts [format "OUTLINE core %.2f x %.2f um, utilization %.2f%% with scan flops and taps" $core_width $core_height [expr {100 * $utilization}]]

macro_blockages

# PINS
# A release that keeps an earlier layout's pins places each one where that layout has it.
if {$pin_shapes_file ne ""} {
    source $pin_shapes_file
    place_pin_shapes $pin_shapes
} else {
    place_ports
}

# POWER GRID
source flow/pdn.tcl

# SCAN FLOPS
scan_swap

write_db $out/$::env(TOP).odb
write_def $out/$::env(TOP).def
