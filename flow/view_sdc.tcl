source flow/config.tcl
set out $::env(STAGE_DIR)
set mode $::env(MODE)
set corners {ss tt ff}

# LIBRARIES AND LAYOUT
# All three corners are loaded, so that the port budgets refer to the register nearest the mean clock
# arrival at every corner.
define_corners {*}$corners
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach corner $corners lib [list $::env(SLOW_LIB) $::env(TYPICAL_LIB) $::env(FAST_LIB)] {
    read_liberty -corner $corner $lib
    foreach macro_lib $::env(MACRO_LIBS) { read_liberty -corner $corner $macro_lib }
}
read_db $::env(DB_IN)
foreach corner $corners spef [list $::env(SLOW_SPEF) $::env(TYPICAL_SPEF) $::env(FAST_SPEF)] {
    read_spef -corner $corner $spef
}

# RESOLVED CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $out/$mode.sdc

# The SRAM derates come out once for each corner's copy of the same library: keep the first.
set file [open $out/$mode.sdc]
set lines [split [read -nonewline $file] \n]
close $file
set kept {}
set seen {}
foreach line $lines {
    if {[string match "set_timing_derate *" $line]} {
        if {[dict exists $seen $line]} continue
        dict set seen $line 1
    }
    lappend kept $line
}
set file [open $out/$mode.sdc w]
puts $file [join $kept \n]
close $file

# SLACK FOR THE RELOAD CHECK
set file [open $out/$mode.slack w]
foreach corner $corners {
    foreach side {max min} { puts $file [format "%s %s %.4f" $corner $side [worst_slack -$side -corner $corner]] }
}
close $file
