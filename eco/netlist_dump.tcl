set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $sram_dir/lef/$cell.lef
}
set level [expr {[info exists ::env(DUMP_LEVEL)] ? $::env(DUMP_LEVEL) : "imc_top"}]
if {$level eq "imc_top"} { read_lef $::env(CHAN_VIEWS)/imc_chan.lef }
read_verilog $::env(NETLIST)
link_design $level

set block [ord::get_db_block]
set out [open $::env(DUMP) w]
foreach inst [$block getInsts] {
    puts $out "I\t[$inst getName]\t[[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        puts $out "C\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
    }
}
foreach bterm [$block getBTerms] {
    puts $out "P\t[$bterm getName]\t[$bterm getIoType]\t[[$bterm getNet] getName]"
}
close $out
