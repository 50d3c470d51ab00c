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

# MODE CHANGE
# read_sdc adds to the constraints in force, so the functional mode's exceptions are dropped before the
# shift constraints are read. Shift mode times all of these paths on clk_scan.
proc drop_func_exceptions {} {
    set sources [concat [get_ports {rst_n mains_zc}] [get_cells -quiet {scan_lockup_* u_smp_mailbox.request_q*
        u_bb_mailbox.request_q* u_smp_mailbox.response_q* u_bb_mailbox.response_q* u_fifo.storage_q*}]]
    unset_path_exceptions -from $sources
    unset_path_exceptions -hold -from $sources
}
