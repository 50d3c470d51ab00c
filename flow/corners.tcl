source flow/config.tcl

# LIBRARIES
define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
# The SRAMs have a typical view only, which serves both corners.
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}

# DESIGN
read_db $::env(DB_IN)
read_sdc $::env(FLOW_SDC)

# PARASITICS AND LAYERS
set ::env(MIN_ROUTING_LAYER) [lindex [split $signal_layers -] 0]
set ::env(MAX_ROUTING_LAYER) [lindex [split $signal_layers -] 1]
set ::env(MIN_CLK_ROUTING_LAYER) [lindex [split $clock_layers -] 0]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)
