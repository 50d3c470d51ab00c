source flow/corners.tcl
set out $::env(STAGE_DIR)

# POST-TREE CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# Scan enable is left free in the flow, so that hold repair also covers the shift paths inside each tree.
unset_case_analysis [get_ports $scan_enable_port]

# GLOBAL ROUTE
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $padded_cells -left 1 -right 1
global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt -verbose

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# REPAIR ON GLOBAL ROUTES
# Only the repaired nets are routed again, because a full route would move the detours that the
# repair has just buffered onto other nets through the SRAM gaps.
estimate_parasitics -global_routing
global_route -start_incremental
# Test mode is freed for the electrical repair, since the timer carries no slew through a constant pin.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
if {$recover_power_margin ne ""} {
    repair_timing -recover_power 100 -setup_margin $recover_power_margin
    report_worst_slack -max
}
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_connect

write_db $out/global_route.odb
estimate_parasitics -global_routing
report_tns > $out/global_route_timing.rpt
report_wns >> $out/global_route_timing.rpt
report_worst_slack -max >> $out/global_route_timing.rpt
report_worst_slack -min >> $out/global_route_timing.rpt

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
check_antennas -report_file $out/antenna.rpt

write_db $out/route.odb
write_def $out/route.def

# REPORTS
report_design_area > $out/area.rpt
