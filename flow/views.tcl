source flow/config.tcl
set out $::env(STAGE_DIR)
set corner $::env(CORNER)

# LIBRARIES AND LAYOUT
# One corner per session, so that no view takes another corner's delays.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_liberty $::env(CORNER_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_db $::env(DB_IN)

# The constraints come without set_driving_cell, since the timing model would count the driver of the
# clock port into every arc and the chip's own drivers come on top.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# TIMING VIEW
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $out/$::env(TOP)_$corner.lib

# ABSTRACT
if {[info exists ::env(WRITE_ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(TOP).lef
}
