source flow/config.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_db $::env(DB_IN)
set block [ord::get_db_block]
set top $::env(TOP)
set run $::env(LAYOUT_RUN)
set generator scripts/scan_description.tcl

proc master_of {inst} { [$inst getMaster] getName }
proc plain {name} { string map {\\ {}} $name }
proc is_buffer {inst} { regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_} [master_of $inst] }
proc is_inverter {inst} { regexp {__(inv|bufinv|clkinv)_} [master_of $inst] }

# Antenna repair leaves buffers with an open output on some nets, and these end there.
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "scan: [$inst getName] has no pin $pin" }
    return [expr {[$iterm getNet] eq "NULL" ? "" : [$iterm getNet]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

# CLOCK DOMAINS
# A register belongs to the functional clock that reaches its root mux on A0, traced back through buffers,
# inverters and clock gates.
proc port_behind {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm "NULL"
        foreach pin {A0 CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} { set iterm [$inst findITerm $pin]; break }
        }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc domain_of {inst} {
    foreach pin {CLK GATE_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { break }
    }
    if {$iterm eq "NULL"} { error "scan: [$inst getName] has no clock pin" }
    set net [$iterm getNet]
    if {![dict exists $::domain_cache [$net getName]]} {
        set clock [port_behind $iterm]
        if {$clock eq ""} { error "scan: no clock port behind [$inst getName]" }
        dict set ::domain_cache [$net getName] $clock
    }
    return [dict get $::domain_cache [$net getName]]
}
set domain_cache {}

# CHAIN TRACE
# From a net, the next scan element is the one scan data input that the net reaches through buffers and
# inverters, or the scan output port. Repair has put inverter pairs into some scan paths, so the parity
# of the inverters passed is kept.
proc next_element {net chain} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item current parity
        foreach port [$current getBTerms] {
            if {[$port getName] eq "scan_out\[$chain\]"} { lappend found [list port $port $parity] }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [string match "sky130_fd_sc_hd__sdf*" [master_of $inst]]} {
                lappend found [list flop $inst $parity]
            } elseif {$pin eq "D" && [master_of $inst] eq $::lockup_cell} {
                lappend found [list lockup $inst $parity]
            } elseif {$pin eq "A" && [is_buffer $inst] && [output_net $inst X] ne ""} {
                lappend pending [list [output_net $inst X] $parity]
            } elseif {$pin eq "A" && [is_inverter $inst] && [output_net $inst Y] ne ""} {
                lappend pending [list [output_net $inst Y] [expr {!$parity}]]
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan: chain $chain forks or ends at net [$net getName] ([llength $found] scan loads)"
    }
    return [lindex $found 0]
}

set chains {}
set out_inverted {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while 1 {
        lassign [next_element $net $chain] kind object inverted
        if {$kind eq "port"} {
            dict set out_inverted $chain $inverted
            break
        }
        lappend elements [list $kind $object $inverted]
        if {[llength $elements] > 100000} { error "scan: chain $chain loops" }
        set net [[$object findITerm Q] getNet]
    }
    dict set chains $chain $elements
}
if {![dict size $chains]} { error "scan: no scan_in ports" }

# AGAINST THE STITCH RECORD
set file [open $::env(SCAN_CHAINS)]
set stitched 0
foreach line [split [string trim [read $file]] \n] {
    # Names keep their backslashes, so the line is split on blanks and not read as a Tcl list.
    set names [lassign [regexp -all -inline {\S+} $line] chain length]
    if {![dict exists $chains $chain]} { error "scan: chain $chain of $::env(SCAN_CHAINS) is not in the layout" }
    set traced [lmap element [dict get $chains $chain] {
        expr {[lindex $element 0] eq "flop" ? [[lindex $element 1] getName] : [continue]}
    }]
    if {$traced ne $names || [llength $names] != $length} {
        error "scan: chain $chain in the layout differs from $::env(SCAN_CHAINS)"
    }
    incr stitched
}
close $file
if {$stitched != [dict size $chains]} { error "scan: $stitched chains in $::env(SCAN_CHAINS), [dict size $chains] in the layout" }

# MODES
proc case_settings {sdc} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set settings {}
    foreach {line value port} [regexp -all -inline -line {^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]} $text] {
        dict set settings $port $value
    }
    foreach port {test_mode scan_en} {
        if {![dict exists $settings $port]} { error "scan: $sdc sets no case on $port" }
    }
    set clocks [lmap {line name period} [regexp -all -inline -line {^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)} $text] {
        format "%s (%g ns)" $name $period
    }]
    return [list $settings $clocks]
}

# ORDER
set csv [open $::env(OUT_DIR)/${top}_scan.csv w]
puts $csv "# Generated by $generator from the $run layout."
puts $csv "chain,position,instance,cell,element,clock,inverted"
dict for {chain elements} $chains {
    set position 0
    foreach element $elements {
        lassign $element kind inst inverted
        puts $csv [join [list $chain [incr position] [plain [$inst getName]] [master_of $inst] $kind [domain_of $inst] $inverted] ,]
    }
    puts $csv [join [list $chain [incr position] "scan_out\[$chain\]" - port - [dict get $out_inverted $chain]] ,]
}
close $csv

# SUMMARY
set rst [open $::env(OUT_DIR)/${top}_scan.rst w]
puts $rst ".. Generated by $generator from the $run layout. Do not edit.\n"
puts $rst "Scan chains of $top ($run)"
puts $rst [string repeat = [string length "Scan chains of $top ($run)"]]
puts $rst ""
puts $rst "Each chain shifts from scan_in\[i\] to scan_out\[i\] on the rising edge of clk_scan. The order of every"
puts $rst "element, from scan_in (position 1), is in ${top}_scan.csv. A lockup latch (${::lockup_cell}) sits where a"
puts $rst "chain passes from one clock tree to the next, and is open while the clock of the tree before it is low.\n"
set rows {}
dict for {chain elements} $chains {
    set flops 0
    set lockups 0
    set order {}
    foreach element $elements {
        lassign $element kind inst
        if {$kind eq "flop"} { incr flops } else { incr lockups }
        set domain [domain_of $inst]
        if {$kind eq "flop" && [lindex $order end] ne $domain} { lappend order $domain }
    }
    lappend rows [list "scan_in\[$chain\]" "scan_out\[$chain\]" $flops $lockups [join $order " > "]]
}
proc row_text {widths row} {
    string trimright [join [lmap width $widths cell $row { format "%-*s" $width $cell }] "  "]
}

proc table {file header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    puts $file $rule
    puts $file [row_text $widths $header]
    puts $file $rule
    foreach row $rows { puts $file [row_text $widths $row] }
    puts $file "$rule\n"
}
table $rst {Input Output Flops Lockups {Clock trees, from scan_in}} $rows

set rows {}
foreach mode {func shift} {
    lassign [case_settings $::env(OUT_DIR)/${top}_$mode.sdc] settings clocks
    lappend rows [list $mode [dict get $settings test_mode] [dict get $settings scan_en] [join $clocks ", "]]
}
puts $rst "The modes of the constraints hold test_mode and scan_en as below. In shift mode the root muxes pass"
puts $rst "clk_scan to all three trees.\n"
table $rst {Mode test_mode scan_en Clocks} $rows
close $rst
puts "SCAN [dict size $chains] chains traced and equal to $::env(SCAN_CHAINS)"
