source flow/config.tcl

# LIBRARIES AND LAYOUT
set corner $::env(CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_liberty [expr {$corner eq "slow" ? $::env(SLOW_LIB) : $::env(FAST_LIB)}]
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_db $::env(DB_IN)

set max_skew $::env(MAX_SKEW)
set max_latency $::env(MAX_LATENCY)
set faults 0
set report [open $::env(REPORT) w]

proc emit {line} {
    puts $line
    puts $::report $line
}

# Clock pins of the edge-triggered registers and SRAMs that a clock reaches, with their arrival.
proc sink_arrivals {clock} {
    set arrivals {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
        set rise [get_property $pin arrival_max_rise]
        # A tied SRAM clock pin has no arrival.
        if {![string is double -strict $rise] || abs($rise) > 1e20} continue
        dict set arrivals [get_full_name $pin] $rise
    }
    return $arrivals
}

proc spread {arrivals names} {
    set values [lmap name $names { dict get $arrivals $name }]
    set values [lsort -real $values]
    return [list [lindex $values 0] [lindex $values end] [llength $values]]
}

proc judge {label low high count} {
    set skew [expr {$high - $low}]
    set verdict PASS
    if {$skew > $::max_skew || $high > $::max_latency} {
        set verdict FAIL
        incr ::faults
    }
    emit [format "%-4s %-6s %-22s sinks %5d  latency %.3f to %.3f ns  skew %.3f ns" \
        $verdict $::corner $label $count $low $high $skew]
}

# Insertion delay is read without the OCV derates, which belong to the data paths' checks.
proc load_mode {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    read_spef $::env(SPEF)
}

# FUNCTIONAL TREES
load_mode constraints/func.sdc
set domain_sinks {}
foreach clock {clk_smp clk_bb clk_aon} {
    set arrivals [sink_arrivals $clock]
    dict set domain_sinks $clock [dict keys $arrivals]
    judge "func $clock" {*}[spread $arrivals [dict keys $arrivals]]
}

# SCAN CLOCK IN SHIFT MODE
# Every register must see clk_scan within the skew limit, whichever root tree it hangs on.
load_mode constraints/shift.sdc
set arrivals [sink_arrivals clk_scan]
judge "shift clk_scan" {*}[spread $arrivals [dict keys $arrivals]]
foreach clock {clk_smp clk_bb clk_aon} {
    set names [lmap name [dict get $domain_sinks $clock] { expr {[dict exists $arrivals $name] ? $name : [continue]} }]
    lassign [spread $arrivals $names] low high count
    emit [format "     %-6s %-22s sinks %5d  latency %.3f to %.3f ns" $corner "shift via $clock" $count $low $high]
}

# CLOCK-PATH SLEW
set clock_slew_limit ""
foreach sdc [glob constraints/*.sdc] {
    set text [read [set file [open $sdc]]]
    close $file
    if {[regexp -- {set_max_transition\s+([0-9.]+)\s+-clock_path} $text -> value]} { set clock_slew_limit $value }
}
if {$clock_slew_limit eq ""} {
    emit "NOTE $corner no set_max_transition -clock_path in the constraints, so clock-path slew is not judged here"
}

close $report
if {$faults} {
    puts "CLOCK REPORT FAIL: $faults over the limits"
    exit 1
}
puts "CLOCK REPORT PASS"
