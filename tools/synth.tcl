# gatesyn script: gatesyn tools/synth.tcl
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty -dont_use $::env(DONT_USE_CELLS) $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef -library $lef }
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# REGISTERS AND CLOCK GATES
# Registers keep their RTL names and polarity so that the equivalence check pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_2 -min_bits 4

# DESIGN
set sources {}
set list [open $::env(FILE_LIST)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $list
read_rtl -top $::env(TOP) {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
file mkdir $out/stages
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$::env(TOP).v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
