source flow/setup.tcl
source flow/scan.tcl
set out $::env(STAGE_DIR)

# GLOBAL PLACEMENT
# The clock tree script builds the trunks from the clock pins, so repair leaves these nets alone.
set_dont_touch [get_nets {clk_smp clk_bb clk_aon clk_scan}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven {*}[expr {$place_routability ? "-routability_driven" : ""}] -density $place_density

# SPARE CELLS AND REVISION TIES
# Spares go in before the stitch and the clock tree, so that their flops are chain members and clock
# sinks from the start and a metal-only revision changes no chain and no clock net.
source flow/spares.tcl
if {$spare_legalized_points} {
    set_placement_padding -masters $padded_cells -left 1 -right 1
    detailed_placement
}
if {[llength $spare_flops]} { insert_spares $out/spares.txt }
place_metal_rev

# SCAN STITCH
scan_stitch $out/scan_chains.txt
global_connect

write_db $out/global.odb
write_def $out/global.def
write_verilog $out/global.v

# FLOW CHECKS
set faults 0

with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
if {[regexp {unconstrained endpoints} $report]} {
    puts $report
    incr faults
}

# Every macro is fixed inside the core, on the manufacturing grid, and clear of every other macro.
set block [ord::get_db_block]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { puts "MACRO [$inst getName] is not fixed"; incr faults }
    if {$x % $grid || $y % $grid} { puts "MACRO [$inst getName] is off the manufacturing grid"; incr faults }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "MACRO [$inst getName] leaves the core"
        incr faults
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set far [$other getBBox]
        if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            puts "MACRO [$inst getName] overlaps [$other getName]"
            incr faults
        }
    }
}

# Every supply pin is on a supply net, and each supply net is one connected grid.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { puts "SUPPLY [$inst getName]/[[$iterm getMTerm] getName] is open"; incr faults }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net -error_file $out/grid_$net.rpt} message]} {
        puts "SUPPLY $net: $message"
        incr faults
    }
}

if {$faults} {
    puts "FLOW CHECK FAIL: $faults faults"
    exit 1
}
puts "FLOW CHECK PASS"
