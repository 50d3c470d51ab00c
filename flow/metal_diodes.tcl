source flow/config.tcl
set out $::env(STAGE_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# VIOLATING PINS
set pins [dict create]
set report [open $::env(ANTENNA_REPORT)]
foreach line [split [read $report] \n] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} { continue }
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]} { set pin [list $inst_name $pin_name] }
    if {[string match *VIOLATED* $line]} { dict set pins $net_name $pin }
}
close $report
if {[dict size $pins] == 0} { error "no violation in $::env(ANTENNA_REPORT)" }

# SPARE DIODES
# Each violating net takes the free spare diode nearest its violating gate, from any group.
set free {}
foreach inst [$block getInsts] {
    if {[string match spare_*_diode_* [$inst getName]] && [[$inst findITerm DIODE] getNet] eq "NULL"} {
        lappend free $inst
    }
}

set changed [dict create]
set record [open $out/changes.txt w]
dict for {net_name pin} $pins {
    set net [$block findNet $net_name]
    lassign [location [$block findInst [lindex $pin 0]]] x y
    set best ""
    set best_distance 1e30
    foreach inst $free {
        lassign [location $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    if {$best eq ""} { error "no free spare diode for $net_name" }
    set free [lsearch -all -inline -not -exact $free $best]
    [$best findITerm DIODE] connect $net
    dict set changed [$net getName] 1
    puts $record [format "diode %-24s %-26s %6.1f um from %s" $net_name [$best getName] $best_distance [join $pin /]]
}
foreach name [lsort [dict keys $changed]] { puts $record "net $name" }
close $record
puts "DIODES [dict size $changed] nets"

source flow/metal_route.tcl
