source flow/setup.tcl
set out $::env(STAGE_DIR)

# PORT BUFFERS, ELECTRICAL AND SETUP REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
global_connect

# LEGALIZATION
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# The revision ties stay where legalization put them, for every later stage and revision.
foreach inst [[ord::get_db_block] getInsts] {
    if {$metal_rev_pattern ne "" && [string match $metal_rev_pattern [$inst getName]]} { $inst setPlacementStatus FIRM }
}

write_db $out/detailed.odb
write_def $out/detailed.def

# REPORTS
estimate_parasitics -placement
report_design_area > $out/area.rpt
report_tns > $out/timing.rpt
report_wns >> $out/timing.rpt
report_worst_slack -max >> $out/timing.rpt
report_worst_slack -min >> $out/timing.rpt
foreach group {clk_smp clk_bb clk_aon path_delay asynchronous} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 3 -path_group $group >> $out/timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
