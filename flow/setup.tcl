source flow/config.tcl

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }

# DESIGN
if {[info exists ::env(DB_IN)]} {
    read_db $::env(DB_IN)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}
read_sdc $::env(FLOW_SDC)

# PARASITICS AND LAYERS
set ::env(MIN_ROUTING_LAYER) [lindex [split $signal_layers -] 0]
set ::env(MAX_ROUTING_LAYER) [lindex [split $signal_layers -] 1]
set ::env(MIN_CLK_ROUTING_LAYER) [lindex [split $clock_layers -] 0]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(DB_IN)]} { set_routing_layers -signal $signal_layers -clock $clock_layers }
set_dont_use $::env(DONT_USE_CELLS)
