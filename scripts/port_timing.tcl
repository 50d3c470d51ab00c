# LIBRARIES AND DESIGN
# The flat side reads the routed netlist with its parasitics. The model side wraps the Liberty view in a
# top of the same ports, so that both read the same constraints by port name.
set top $::env(TOP)
if {$::env(SIDE) eq "flat"} {
    foreach lib $::env(LIBS) { read_liberty $lib }
    read_verilog $::env(NETLIST)
    link_design $top
    read_spef $::env(SPEF)
} else {
    read_liberty $::env(MODEL_LIB)
    set widths {}
    set directions {}
    foreach pin [get_lib_pins */$top/*] {
        set name [get_name $pin]
        set index -1
        regexp {^(.*)\[([0-9]+)\]$} $name -> name index
        dict set directions $name [get_property $pin direction]
        if {![dict exists $widths $name] || $index > [dict get $widths $name]} { dict set widths $name $index }
    }
    set wrapper $::env(OUT_DIR)/model_top.v
    set file [open $wrapper w]
    puts $file "module ${top}_model ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
        set range [expr {$width >= 0 ? "\[$width:0\] " : ""}]
        puts $file "  [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }]
    puts $file "  $top u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${top}_model
}
read_sdc $::env(SDC)

# PORT TIMING
# The constraints put every port delay and clock uncertainty at zero, so that an input's setup time is
# the capture period less the slack, its hold time the negative hold slack, and an output's clock-to-output
# time the arrival at the port.
proc worst_end {port side} {
    set direction [get_property $port direction]
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $where $port -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return "" }
    return [lindex $ends 0]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_name $source] }
}

set table [open $::env(OUT_DIR)/$::env(SIDE).tsv w]
puts $table "port\tdirection\tcheck\tclock\tkind\tslack\tvalue"
foreach port [get_ports *] {
    if {[get_name $port] in $clock_ports} continue
    set direction [get_property $port direction]
    foreach side {max min} {
        set end [worst_end $port $side]
        if {$end eq ""} {
            puts $table [join [list [get_name $port] $direction $side - none - -] \t]
            continue
        }
        set slack [get_property $end slack]
        set clock [$end target_clk]
        set clock_name [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
        if {[$end is_path_delay]} {
            # A max delay from an asynchronous input: what the path takes of the bound, setup included.
            set kind max_delay
            set value [expr {[get_property $end arrival] + [sta::time_sta_ui [$end margin]]}]
        } elseif {$direction eq "input" && $side eq "max"} {
            set kind setup
            set value [expr {[get_property $clock period] - $slack}]
        } elseif {$direction eq "input"} {
            set kind hold
            set value [expr {-$slack}]
        } else {
            set kind [expr {$side eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
            set value [get_property $end arrival]
        }
        puts $table [join [list [get_name $port] $direction $side $clock_name $kind \
            [format %.4f $slack] [format %.4f $value]] \t]
    }
}
close $table
puts "PORT TIMING $::env(SIDE) written to $::env(OUT_DIR)/$::env(SIDE).tsv"
