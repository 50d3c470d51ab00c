set sdc $::env(SDC)
set failures 0
proc verdict {ok item detail} {
    puts [format "%s %-10s %s" [expr {$ok ? "SDC PASS" : "SDC FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}

# TEXT
set file [open $sdc]
set text [read $file]
close $file
set sourced [regexp -all -line {^\s*source\s} $text]
set budget_calls [regexp -all {signoff|mean_arrival} $text]
verdict [expr {!$sourced && !$budget_calls}] text "$sourced source lines, $budget_calls mentions of the sign-off port budgets"

# LIBRARIES AND DESIGN
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners lib [list $::env(SLOW_LIB) $::env(TYPICAL_LIB) $::env(FAST_LIB)] {
    read_liberty -corner $corner $lib
    foreach macro_lib $::env(MACRO_LIBS) { read_liberty -corner $corner $macro_lib }
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
foreach corner $corners spef [list $::env(SLOW_SPEF) $::env(TYPICAL_SPEF) $::env(FAST_SPEF)] {
    read_spef -corner $corner $spef
}

# READ
# The session refuses source, so that any file that the constraints still pull in stops the read.
rename source ::refused_source
proc source {args} { error "the constraints source [lindex $args end]" }
set read_ok [expr {![catch {read_sdc $sdc} message]}]
rename source {}
rename ::refused_source source
verdict $read_ok read [expr {$read_ok ? "read without other files" : $message}]
verdict [expr {[info procs at_mean_arrival] eq ""}] procs "no port budget procedure defined"

# SLACK AGAINST THE WRITING SESSION
# Both sessions must see the same worst slacks, to the written precision, at every corner.
set expected {}
set file [open $::env(EXPECTED)]
foreach line [split [string trim [read $file]] \n] {
    if {[scan $line "%s %s %f" corner side value] != 3} { verdict 0 slack "unreadable line '$line' in $::env(EXPECTED)" ; continue }
    dict set expected $corner,$side $value
}
close $file
foreach corner $corners {
    foreach side {max min} {
        if {![dict exists $expected $corner,$side]} { verdict 0 slack "$corner $side missing from $::env(EXPECTED)"; continue }
        set want [dict get $expected $corner,$side]
        set got [expr {$read_ok ? [worst_slack -$side -corner $corner] : "nan"}]
        set ok [expr {$read_ok && abs($got - $want) <= 0.0005}]
        verdict $ok slack [format "%s %s %s ns, written with %.4f ns" $corner $side $got $want]
    }
}

if {$failures} {
    puts "SDC CHECK FAIL: $failures of the checks above on $sdc"
    exit 1
}
puts "SDC CHECK PASS: $sdc"
