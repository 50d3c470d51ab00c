# ANTENNA NETS
# The layout tool's antenna check gives diffusion credit where the sign-off's open-router check does
# not (a net whose route to an SRAM pin bridges over a met4 island), so the routed design is checked
# again here with the open router and the nets that break a rule are listed for rerouting.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF_IN)
check_antennas -report_file $::env(REPORT)

set names {}
set report [open $::env(REPORT)]
foreach line [split [read $report] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} { set current $name }
    if {[string match *VIOLATED* $line]} { lappend names $current }
}
close $report
set names [lsort -unique $names]
set list [open $::env(NETS_OUT) w]
foreach name $names { puts $list $name }
close $list
puts "ANTENNA [llength $names] nets break a rule"
