source flow/config.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failures 0
proc um {value} { expr {double($value) / $::unit} }
proc verdict {ok item detail} {
    puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Utilization is counted at global placement, before the port buffers and repair of the legalization
# step, from the components of UTILIZATION_DEF where the flow names it. The outline was sized without
# spare cells, so a release with spares leaves them out.
set with_spares [expr {[llength $spare_flops] > 0}]
set used 0.0
set counted 0
set source [open [expr {[info exists ::env(UTILIZATION_DEF)] ? $::env(UTILIZATION_DEF) : $::env(DEF_FILE)}]]
set inside 0
while {[gets $source line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$inside || ![regexp {^\s*- (\S+) (\S+)} $line -> instance name]} continue
    if {$with_spares && [string match "spare_*" $instance]} continue
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "utilization: no master $name" }
    if {[$master isFiller]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr counted
}
close $source
if {$counted == 0} { error "utilization: no components read" }
set utilization [expr {100.0 * $used / $core_area}]
verdict [expr {abs($utilization - 100 * $core_utilization) <= 1.0}] utilization \
    [format "%.2f%% against %.0f%% +- 1%s" $utilization [expr {100 * $core_utilization}] [expr {$with_spares ? ", spares left out" : ""}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - $core_aspect) <= 0.01}] aspect [format "%.3f against %.2f" $aspect $core_aspect]

# MACRO EDGES WITH SIGNAL PINS
proc pin_edges {inst} {
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set gaps [dict create W [expr {[$pin xMin] - [$box xMin]}] E [expr {[$box xMax] - [$pin xMax]}] \
                              S [expr {[$pin yMin] - [$box yMin]}] N [expr {[$box yMax] - [$pin yMax]}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        dict lappend edges $edge [[$iterm getMTerm] getName]
    }
    return $edges
}

proc pin_edge {inst name} {
    dict for {edge pins} [pin_edges $inst] { if {$name in $pins} { return $edge } }
    return ""
}

# KEEP-OUTS
foreach inst $macros {
    set box [$inst getBBox]
    set room [dict create W [um [expr {[$box xMin] - [$core xMin]}]] E [um [expr {[$core xMax] - [$box xMax]}]] \
                          S [um [expr {[$box yMin] - [$core yMin]}]] N [um [expr {[$core yMax] - [$box yMax]}]]]
    foreach edge [dict keys [pin_edges $inst]] {
        set gap [dict get $room $edge]
        verdict [expr {$gap >= $macro_edge_clearance - 0.005}] edge [format "%s %s pins %.1f um from the core edge" [$inst getName] $edge $gap]
    }
    foreach other $macros {
        if {[$other getName] <= [$inst getName]} continue
        set far [$other getBBox]
        set dx [expr {max([$far xMin] - [$box xMax], [$box xMin] - [$far xMax])}]
        set dy [expr {max([$far yMin] - [$box yMax], [$box yMin] - [$far yMax])}]
        set gap [um [expr {max($dx, $dy)}]]
        verdict [expr {$gap >= $macro_spacing - 0.005}] spacing [format "%s to %s %.1f um" [$inst getName] [$other getName] $gap]
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        set halo [expr {round($macro_halo * $unit)}]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} { incr intruders }
    }
}
verdict [expr {$intruders == 0}] halo "$intruders cells inside a macro halo of $macro_halo um"
foreach macro $macros {
    set box [$macro getBBox]
    set halo [expr {round($macro_halo * $unit)}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo &&
            [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} { set covered 1 }
    }
    verdict $covered halo "[$macro getName] has a hard blockage over its halo"
}

# ORIENTATION AND PIN FACING
set weights [lsort -integer -decreasing -index 0 [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" ? [list [[$inst getBBox] yMin] $inst] : [continue]}
}]]
foreach item $weights index {0 1 2 3 4 5} {
    set inst [lindex $item 1]
    set upper [expr {$index < 3}]
    set orient [expr {$upper ? $upper_weight_orient : $lower_weight_orient}]
    verdict [expr {[$inst getOrient] eq $orient}] orientation "[$inst getName] [$inst getOrient] against $orient"
    verdict [expr {[pin_edge $inst din0\[0\]] eq ($orient in {MX R180} ? "N" : "S")}] facing "[$inst getName] data pins [pin_edge $inst din0\[0\]]"
}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    set orient $transmit_orient
    if {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        set orient $tap_orient
        set controls [expr {$orient in {R180 MY} ? "E" : "W"}]
        verdict [expr {[pin_edge $inst csb0] eq $controls}] facing "[$inst getName] port 0 controls [pin_edge $inst csb0] against $controls"
    }
    verdict [expr {[$inst getOrient] eq $orient}] orientation "[$inst getName] [$inst getOrient] against $orient"
    verdict [expr {[pin_edge $inst din0\[0\]] eq ($orient in {MX R180} ? "N" : "S")}] facing "[$inst getName] data pins [pin_edge $inst din0\[0\]]"
}

# PIN SIDES
set die [$block getDieArea]
set sides {afe_* W clk_smp W bb_* E clk_bb E reg_* S pwr_* S scan_* S test_mode S clk_aon S clk_scan S rst_n S mains_zc S}
set misplaced {}
set port_sides [dict create]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set want ""
    foreach {pattern side} $sides { if {[string match $pattern $name]} { set want $side; break } }
    set box [$port getBBox]
    set gaps [dict create W [expr {[$box xMin] - [$die xMin]}] E [expr {[$die xMax] - [$box xMax]}] \
                          S [expr {[$box yMin] - [$die yMin]}] N [expr {[$die yMax] - [$box yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    dict set port_sides $name $side
    if {$want eq "" || $side ne $want} { lappend misplaced "$name:$side" }
}
verdict [expr {[llength $misplaced] == 0}] pins "[llength $misplaced] ports off their edge [lrange $misplaced 0 5]"

# Pins take every second track, so no signal pin may lie within two tracks of a clock pin on its layer.
set crowded {}
foreach clock {clk_smp clk_bb clk_aon clk_scan} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} { lappend crowded "$clock:missing"; continue }
    set box [$port getBBox]
    set layer [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach other [$block getBTerms] {
        if {$other eq $port || [$other getSigType] in {POWER GROUND}} continue
        set pin [lindex [$other getBPins] 0]
        if {[[[lindex [$pin getBoxes] 0] getTechLayer] getName] ne $layer} continue
        set far [$other getBBox]
        set dx [expr {abs(([$far xMin] + [$far xMax]) / 2 - $x)}]
        set dy [expr {abs(([$far yMin] + [$far yMax]) / 2 - $y)}]
        if {max($dx, $dy) < 2 * $pitch && min($dx, $dy) < 2 * $pitch} { lappend crowded "[$other getName]:$clock" }
    }
}
verdict [expr {[llength $crowded] == 0}] clock_pins "[llength $crowded] signal pins within two tracks of a clock pin [lrange $crowded 0 5]"

# Where the settings give a clearance, the clock pins that stand alone keep that much free edge.
if {$clock_pin_clearance > 0} {
    foreach clock {clk_smp clk_bb clk_scan} {
        set box [[$block findBTerm $clock] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest 1e9
        foreach other [$block getBTerms] {
            if {[$other getName] eq $clock || [$other getSigType] in {POWER GROUND}} continue
            set far [$other getBBox]
            set dx [expr {abs(([$far xMin] + [$far xMax]) / 2 - $x)}]
            set dy [expr {abs(([$far yMin] + [$far yMax]) / 2 - $y)}]
            set nearest [expr {min($nearest, [um [expr {max($dx, $dy)}]])}]
        }
        verdict [expr {$nearest >= $clock_pin_clearance}] clearance [format "%s nearest signal pin %.1f um, at least %.1f um" \
            $clock $nearest $clock_pin_clearance]
    }
}

# BUS ORDER
# A bus may run either way along its edge, but one way from its first bit to its last.
if {$pin_bit_order eq "number"} {
    set buses [dict create]
    foreach port [$block getBTerms] {
        if {[regexp {^(.+)\[([0-9]+)\]$} [$port getName] -> bus bit]} { dict lappend buses $bus [list $bit $port] }
    }
    set unordered {}
    dict for {bus ports} $buses {
        set edges {}
        set places {}
        foreach item [lsort -integer -index 0 $ports] {
            set port [lindex $item 1]
            set edge [dict get $port_sides [$port getName]]
            set box [$port getBBox]
            lappend edges $edge
            lappend places [expr {$edge in {W E} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
        }
        set steps [lsort -unique [lmap here [lrange $places 1 end] before [lrange $places 0 end-1] {
            expr {$here > $before ? 1 : ($here < $before ? -1 : 0)}
        }]]
        if {[llength [lsort -unique $edges]] > 1 || [llength $steps] > 1 || 0 in $steps} { lappend unordered $bus }
    }
    verdict [expr {[llength $unordered] == 0}] bit_order \
        "[dict size $buses] buses, [llength $unordered] out of bit order [lrange $unordered 0 5]"
}

# ROUTING LAYERS
set top_layer [lindex [split $signal_layers -] 1]
verdict [expr {$top_layer eq "met4" && [lindex [split $clock_layers -] 1] eq "met4"}] layers "signal $signal_layers, clock $clock_layers"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high; break }
        }
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] { if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high } }
        }
    }
}
verdict [expr {$high == 0}] layers "$high signal nets or pins above $top_layer"

# SCAN CHAINS
proc clock_source {inst} {
    foreach pin {CLK CLK_N GATE_N} { if {[set iterm [$inst findITerm $pin]] ne "NULL"} break }
    for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {[llength [$net getBTerms]] || $driver eq ""} { return [$net getName] }
        set source [$driver getInst]
        if {[string match "*mux2*" [[$source getMaster] getName]]} { return [$source getName] }
        set iterm [$source findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$source findITerm A] }
    }
    return ""
}

# Buffers and inverter pairs that placement and repair put on a chain are passed through. The scan
# shift simulation checks that the data arrives uninverted.
proc chain_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[regexp {__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|inv|clkinv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set loads [concat $loads [chain_loads [$output getNet]]] }
            }
        } else {
            lappend loads $term
        }
    }
    return [concat $loads [$net getBTerms]]
}

set lengths {}
set chained 0
set chain_faults {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set last ""
    set root ""
    set previous ""
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
        set loads [chain_loads $net]
        if {[$block findBTerm "scan_out\[$chain\]"] in $loads} { set ended 1; break }
        set next ""
        foreach term $loads {
            if {[string match "*dbBTerm" $term]} continue
            set pin [[$term getMTerm] getName]
            set master [[[$term getInst] getMaster] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match "*dlxtn*" $master])} { set next $term; break }
        }
        if {$next eq ""} break
        set inst [$next getInst]
        if {[string match "*dlxtn*" [[$inst getMaster] getName]]} {
            if {$previous ne "" && [string match $sync_first_stage_pattern [$previous getName]]} { lappend chain_faults "lockup fed by [$previous getName]" }
            set root "lockup"
        } else {
            set here [clock_source $inst]
            if {$root ne "" && $root ne "lockup" && $here ne $root} { lappend chain_faults "no lockup before [$inst getName]" }
            set root $here
            set last $inst
            incr length
            if {[string match $scan_skip_pattern [$inst getName]]} { lappend chain_faults "[$inst getName] is a reset synchronizer" }
        }
        set previous $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {!$ended} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
    if {$last ne "" && [string match $sync_first_stage_pattern [$last getName]]} { lappend chain_faults "chain $chain ends on [$last getName]" }
    lappend lengths $length
    incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] { if {[string match "sky130_fd_sc_hd__sdf*" [[$inst getMaster] getName]]} { incr scan_flops } }
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {$chained == $scan_flops && $scan_flops > 0}] chains "$chained of $scan_flops scan flops on $scan_chain_count chains, lengths $lengths"
verdict [expr {$spread <= 1}] balance "lengths differ by $spread"
verdict [expr {[llength $chain_faults] == 0}] order "[llength $chain_faults] faults [lrange $chain_faults 0 3]"

# SPARE CELLS
# The net ahead of any buffers that repair put on the way, such as those behind tie cells.
# Buffers and pairs of inverters that repair put on a net are passed through.
proc unbuffered {net} {
    set found $net
    set inverted 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {__(bufinv|inv|clkinv)_} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {__(buf|bufbuf|clkbuf)_} $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {!$inverted} { set found $net }
    }
    return $found
}

proc tie_output {net} {
    set net [unbuffered $net]
    if {$net eq "NULL"} { return "" }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        if {[[[$term getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} { return [[$term getMTerm] getName] }
    }
    return ""
}

proc load_count {net} {
    if {$net eq "NULL"} { return 0 }
    set loads [llength [$net getBTerms]]
    foreach term [$net getITerms] { if {![$term isOutputSignal]} { incr loads } }
    return $loads
}

if {$with_spares} {
    # The flow's procs go into a namespace of their own, because the flow's um turns microns into
    # database units, the other way from this script's.
    namespace eval flow { source flow/scan.tcl; source flow/spares.tcl }
    set enable [[$block findBTerm $scan_enable_port] getNet]
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_([a-z]+)_([0-9]+)_} [$inst getName] -> domain group]} { dict lappend groups $domain $group $inst }
    }
    set want_mix [lsort -stride 2 $spare_logic]
    set centres [dict create]

    # A metal-only revision lists the spares that it uses. Those must be in use, and every other spare
    # must still be idle.
    set in_use [dict create]
    if {[info exists ::env(SPARES_IN_USE)]} {
        set record [open $::env(SPARES_IN_USE)]
        foreach line [split [read $record] \n] {
            if {[regexp {^cell\s+\S+\s+\S+\s+(spare_\S+)} $line -> name] || [regexp {^diode\s+\S+\s+(spare_\S+)} $line -> name]} {
                dict set in_use $name 1
            }
        }
        close $record
        if {[dict size $in_use] == 0} { error "no spare cell in $::env(SPARES_IN_USE)" }
    }

    dict for {domain least} $spare_flops {
        set members [expr {[dict exists $groups $domain] ? [dict get $groups $domain] : {}}]
        set faults {}
        set flops 0
        set resized 0
        set cells 0
        set by_group [dict create]
        set used 0
        foreach {group inst} $members { dict lappend by_group $group $inst }
        dict for {group insts} $by_group {
            set name [format "spare_%s_%s" $domain $group]
            set mix [dict create]
            set places {}
            foreach inst $insts {
                set master [[$inst getMaster] getName]
                set role [string range [$inst getName] [string length $name] end]
                incr cells
                set using [dict exists $in_use [$inst getName]]
                if {$using} { incr used }
                if {[regexp {^_flop[0-9]+$} $role]} {
                    incr flops
                    lappend places [$inst getLocation]
                    if {$master ne $spare_flop_cell} { incr resized }
                    if {[regsub {_[0-9]+$} $master ""] ne [regsub {_[0-9]+$} $spare_flop_cell ""]} { lappend faults "[$inst getName]:$master" }
                    if {[flow::domain_of_root [clock_source $inst]] ne $domain} { lappend faults "[$inst getName]:clock" }
                    set idle [expr {[tie_output [[$inst findITerm D] getNet]] eq "LO" && [tie_output [[$inst findITerm RESET_B] getNet]] eq "HI"}]
                    if {$using && ($idle || [tie_output [[$inst findITerm RESET_B] getNet]] ne "")} {
                        lappend faults "[$inst getName]:not in use"
                    }
                    if {!$using && [tie_output [[$inst findITerm D] getNet]] ne "LO"} { lappend faults "[$inst getName]:D" }
                    if {!$using && [tie_output [[$inst findITerm RESET_B] getNet]] ne "HI"} { lappend faults "[$inst getName]:RESET_B" }
                    if {$enable eq "NULL" || [unbuffered [[$inst findITerm SCE] getNet]] ne $enable} { lappend faults "[$inst getName]:SCE" }
                } elseif {[regexp {^_(flop|logic)_tie$} $role]} {
                    if {$master ne "sky130_fd_sc_hd__conb_1"} { lappend faults "[$inst getName]:$master" }
                } else {
                    dict incr mix $master
                    set live_inputs 0
                    foreach iterm [$inst getITerms] {
                        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                        set net [$iterm getNet]
                        set pin [[$iterm getMTerm] getName]
                        if {[string match "*__diode_*" $master]} {
                            if {$using != ($net ne "NULL")} { lappend faults "[$inst getName]/$pin:[expr {$using ? {open} : {connected}}]" }
                        } elseif {[$iterm isOutputSignal]} {
                            if {$using != ([load_count $net] > 0)} { lappend faults "[$inst getName]/$pin:[expr {$using ? {unloaded} : {loaded}}]" }
                        } elseif {[$iterm isInputSignal] && ($net eq "NULL" || [tie_output $net] ne "LO")} {
                            incr live_inputs
                            if {!$using} { lappend faults "[$inst getName]/$pin:untied" }
                        }
                    }
                    # A gate in use may take a tied input as a constant, but not only tied ones.
                    if {$using && ![string match "*__diode_*" $master] && $live_inputs == 0} {
                        lappend faults "[$inst getName]:inputs tied"
                    }
                }
            }
            if {[llength $places] != $spare_cluster} { lappend faults "$name:[llength $places] flops" }
            if {[lsort -stride 2 $mix] ne $want_mix} { lappend faults "$name:mix" }
            if {[llength $places]} {
                set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double([llength $places])}]
                set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $places])}]
                dict lappend centres $domain [list [um $x] [um $y]]
            }
        }
        verdict [expr {$flops >= $least && [llength $faults] == 0}] spares \
            [format "%s %d groups, %d flops (at least %d, %d resized), %d cells, %d in use, %d faults %s" \
                $domain [dict size $by_group] $flops $least $resized $cells $used [llength $faults] [lrange $faults 0 3]]
    }

    # SPARE REACH
    # A group is taken at the mean place of its flops, which legalization has spread from the register
    # that the flow put them on.
    set cell_domains [flow::cell_domains]
    dict for {domain least} $spare_flops {
        set reach [dict get $spare_reach $domain]
        set points [flow::domain_points $cell_domains $domain]
        if {![dict exists $centres $domain]} {
            verdict 0 spread [format "%s no spare group for %d logic cells, reach %.0f um" $domain [llength $points] $reach]
            continue
        }
        # A cell with no register, clock gate or SRAM clock pin of its domain within the reach that the
        # flow placed groups by may lie up to twice the reach from a group, which the group's buffer drives.
        set sites [flow::domain_points $cell_domains $domain registers]
        set farthest 0.0
        set beyond 0
        set far_farthest 0.0
        set faults 0
        foreach point $points distance [flow::nearest_distances $points [dict get $centres $domain]] {
            if {$distance <= $reach} { set farthest [expr {max($farthest, $distance)}]; continue }
            incr beyond
            set far_farthest [expr {max($far_farthest, $distance)}]
            set site [lindex [flow::nearest_distances [list $point] $sites] 0]
            if {$site <= $reach - $spare_margin || $distance > 2 * $reach} { incr faults }
        }
        verdict [expr {$faults == 0}] spread [format "%s farthest of %d logic cells %.0f um from a group, reach %.0f um;\
 %d with no site within reach, farthest %.0f um, %d faults" $domain [llength $points] $farthest $reach $beyond $far_farthest $faults]
    }

    # The pipelines of the largest fix on record must each have their spare flops within reach.
    dict for {domain anchors} $spare_anchors {
        set reach [dict get $spare_reach $domain]
        set places {}
        foreach inst [$block getInsts] {
            if {![regexp "^spare_${domain}_\[0-9\]+_flop\[0-9\]+\$" [$inst getName]]} continue
            lassign [$inst getLocation] x y
            lappend places [list [um $x] [um $y]]
        }
        foreach {pattern flops} $anchors {
            set near 0
            foreach distance [flow::nearest_distances $places [flow::anchor_sites $pattern]] {
                if {$distance <= $reach} { incr near }
            }
            verdict [expr {$near >= $flops}] anchors [format "%s %s: %d spare flops within %.0f um, at least %d" \
                $domain $pattern $near $reach $flops]
        }
    }
}

# METAL REVISION TIES
if {$metal_rev_pattern ne ""} {
    set read_registers [dict create]
    set ties {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_regs\.rdata_q\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> index]} { dict set read_registers $index $inst }
        if {[string match $metal_rev_pattern [$inst getName]]} { lappend ties [$inst getName] }
    }
    verdict [expr {[llength $ties] == 8}] metal_rev "[llength $ties] cells match $metal_rev_pattern, 8 expected"
    foreach name [lsort -dictionary $ties] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set status [$inst getPlacementStatus]
        regexp {([0-9]+)$} $name -> bit
        set register [expr {[dict exists $read_registers [expr {$bit + 8}]] ? [dict get $read_registers [expr {$bit + 8}]] : "NULL"}]
        set gap 1e9
        if {$register ne "NULL"} {
            lassign [$inst getLocation] x y
            lassign [$register getLocation] register_x register_y
            set gap [um [expr {abs($x - $register_x) + abs($y - $register_y)}]]
        }
        # A metal-only revision moves the bits of its number to HI, and the other pin must then drive nothing.
        set pin [expr {[info exists ::env(METAL_REV_HIGH)] && $bit in $::env(METAL_REV_HIGH) ? "HI" : "LO"}]
        set other [expr {$pin eq "HI" ? "LO" : "HI"}]
        set driving [$inst findITerm $pin]
        set loads [expr {$driving eq "NULL" ? 0 : [load_count [$driving getNet]]}]
        set idle [$inst findITerm $other]
        set stray [expr {$idle eq "NULL" ? 0 : [load_count [$idle getNet]]}]
        verdict [expr {$master eq "sky130_fd_sc_hd__conb_1" && [$inst isFixed] && $gap <= 50.0 && $loads > 0 && $stray == 0}] metal_rev \
            [format "%s %s %s, %.1f um from %s, %s drives %d pins, %s %d" $name [string map {sky130_fd_sc_hd__ ""} $master] $status \
                $gap [expr {$register eq "NULL" ? "no rdata_q\[[expr {$bit + 8}]\]" : [$register getName]}] $pin $loads $other $stray]
    }
}

puts "FLOORPLAN CHECK [expr {$failures ? "FAIL" : "PASS"}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
