source flow/corners.tcl
set out $::env(STAGE_DIR)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $out/$::env(TOP).odb
write_def $out/$::env(TOP).def
write_verilog $out/$::env(TOP).v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $out/$::env(TOP)_pg.v

# PARASITICS
foreach {corner rules} [list slow $rc_rules_max fast $rc_rules_min typical $rc_rules_nom] {
    extract_parasitics -ext_model_file $rules
    write_spef $out/$::env(TOP)_$corner.spef
}
read_spef -corner slow $out/$::env(TOP)_slow.spef
read_spef -corner fast $out/$::env(TOP)_fast.spef

# REPORTS
report_design_area > $out/area.rpt
report_tns > $out/timing.rpt
report_wns >> $out/timing.rpt
report_worst_slack -max >> $out/timing.rpt
report_worst_slack -min >> $out/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 3 >> $out/timing.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 3 >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
