source flow/config.tcl
set out $::env(STAGE_DIR)
set corner $::env(CORNER)

# One corner per session, so that no view takes another corner's delays.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_liberty $::env(CORNER_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_db $::env(DB_IN)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# TIMING VIEW
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $out/$::env(TOP)_$corner.lib

# ABSTRACT AND CONSTRAINTS
if {[info exists ::env(WRITE_ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(TOP).lef
    write_sdc $out/$::env(TOP).sdc
}
