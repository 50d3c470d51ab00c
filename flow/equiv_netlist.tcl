source flow/setup.tcl

# The scan outputs exist only behind the stitch, so the netlist for the equivalence check leaves them out.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match "scan_out*" [$port getName]]} {
        $port disconnect
        odb::dbBTerm_destroy $port
    }
}
write_verilog $::env(NETLIST_OUT)
