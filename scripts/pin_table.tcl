read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_db $::env(DB_IN)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { expr {double($value) / $::unit} }

# EDGE OF A SHAPE
# A shape that touches both west and east edges is a strap across the block.
proc edge_of {box} {
    set touches {}
    if {[$box xMin] <= [$::die xMin]} { lappend touches W }
    if {[$box xMax] >= [$::die xMax]} { lappend touches E }
    if {[$box yMin] <= [$::die yMin]} { lappend touches S }
    if {[$box yMax] >= [$::die yMax]} { lappend touches N }
    if {$touches eq {W E}} { return WE }
    if {[llength $touches] != 1} { error "pins: shape of [[$box getBPin] getBTerm] touches edges '$touches'" }
    return $touches
}

# TABLE
set table [open $::env(OUT) w]
puts $table "port\tdirection\tuse\tedge\tlayer\tx\ty\twidth\theight"
puts $table "die\t-\t-\t-\t-\t[um [$die xMax]]\t[um [$die yMax]]\t-\t-"
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
            set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
            puts $table [join [list [$port getName] [string tolower [$port getIoType]] [string tolower [$port getSigType]] \
                [edge_of $box] [[$box getTechLayer] getName] [format %.3f $x] [format %.3f $y] \
                [format %.3f [um [$box getDX]]] [format %.3f [um [$box getDY]]]] \t]
        }
    }
}
close $table
puts "PINS [llength [$block getBTerms]] ports written to $::env(OUT)"
