source flow/common.tcl
read_libraries {slow}
read_db $out/$::env(STAGE).odb
write_verilog $::env(NETLIST)
