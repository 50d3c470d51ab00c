read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_db $::env(DB_IN)
set block [ord::get_db_block]

# DAMAGE
# The highest weight SRAM moves up against the north core edge, where its port 1 pins lie.
set top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    if {$top eq "" || [lindex [$inst getLocation] 1] > [lindex [$top getLocation] 1]} { set top $inst }
}
lassign [$top getLocation] x y
$top setPlacementStatus PLACED
$top setLocation $x [expr {[[$block getCoreArea] yMax] - [[$top getMaster] getHeight]}]

# A lower-row weight SRAM loses its mirror, so its data pins turn away from the channel.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} { $inst setPlacementStatus PLACED; $inst setOrient R0; break }
}

# An AFE pin moves to the east edge.
set port [$block findBTerm afe_tx_strobe]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
set east [[$block getDieArea] xMax]
odb::dbBox_create $pin $layer [expr {$east - ($x2 - $x1)}] $y1 $east $y2
$pin setPlacementStatus PLACED

# A test pin moves to the track next to clk_scan.
set clock [lindex [[$block findBTerm clk_scan] getBPins] 0]
set clock_box [lindex [$clock getBoxes] 0]
set port [$block findBTerm scan_en]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {[$clock_box xMin] + [$layer getPitch] - [$box xMin]}]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2
$pin setPlacementStatus PLACED

write_def $::env(DEF_FILE)
