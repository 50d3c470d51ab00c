source flow/config.tcl

# LIBRARIES, LAYOUT AND PARASITICS
# One corner per session, as for the timing views.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_liberty $::env(CORNER_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The chip tree balances against nominal delays, so the OCV derates of the constraints are taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# INSERTION DELAY
# Rising-edge arrival at the clock pin of every edge-triggered register. SRAM clock pins are left out,
# since they hang behind their own gates and carry no port timing.
set table [open $::env(OUT) w]
puts $table "clock\tmode\tcorner\tsinks\tmin\tmean\tmax"
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
        if {[get_property [get_property $pin instance] is_macro]} continue
        set rise [get_property $pin arrival_max_rise]
        if {![string is double -strict $rise] || abs($rise) > 1e20} continue
        lappend arrivals $rise
    }
    if {![llength $arrivals]} { error "latency: no register reached by [get_name $clock]" }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set sorted [lsort -real $arrivals]
    puts $table [join [list [get_name $clock] $::env(MODE) $::env(CORNER) [llength $arrivals] \
        [format %.3f [lindex $sorted 0]] [format %.3f $mean] [format %.3f [lindex $sorted end]]] \t]
}
close $table
puts "LATENCY written to $::env(OUT)"
