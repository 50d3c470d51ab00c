read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Both ends of every met5 strap, one micron in from the west and east die edges.
set west [expr {double([$die xMin]) / $unit + 1.0}]
set east [expr {double([$die xMax]) / $unit - 1.0}]
set text "\[power\]\n"
foreach name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
            lappend points [format {["met5", %.2f, %.2f]} $west $y] [format {["met5", %.2f, %.2f]} $east $y]
        }
    }
    append text "sources.$name = \[\n    [join [lsort -dictionary -unique $points] ",\n    "],\n\]\n"
}
set file [open $::env(SOURCES_OUT) w]
puts -nonewline $file $text
close $file
