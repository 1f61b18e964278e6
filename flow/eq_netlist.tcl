# Netlist of a stage for the equivalence check. The scan outputs are rewired
# by the scan stitch and are compared in no mode, so they leave this copy.
source flow/common.tcl
read_libraries {slow}
read_db $out/$::env(STAGE).odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(NETLIST)
