source flow/common.tcl
read_libraries {slow}
read_db $out/$::env(STAGE).odb
source $platform/setRC.tcl

# A routed stage is extracted; a placed one gets the placer's estimate.
if {$::env(ROUTED)} {
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $::env(SPEF)
} else {
    estimate_parasitics -placement -spef_file $::env(SPEF)
}
write_verilog $::env(NETLIST)
