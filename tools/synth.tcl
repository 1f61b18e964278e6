set top $::env(TOP)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first because the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell $sram_cells { read_liberty $sram/lib/${cell}_slow_1p08V_125C.lib }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $sram_cells { read_lef $sram/lef/$cell.lef }

# CELL CHOICE
# Only the Q-only reset flop is mapped, so that the scan swap to
# sg13g2_sdfrbpq_1 keeps every pin. Clock gates come from the RTL alone.
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# Registers keep their RTL names and polarity so that equivalence and the
# sign-off RTL check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set blackboxes {}
if {[info exists ::env(BLACKBOX)]} { set blackboxes $::env(BLACKBOX) }
# UNITS
# A breakdown run keeps the named units apart, so that cells and area can be
# read per unit. The sign-off netlists are flat.
if {[info exists ::env(KEEP_UNITS)]} {
    set_keep_hierarchy -in_place {*}$::env(KEEP_UNITS)
}

set rtl_options [list -top $top -include rtl]
if {[info exists ::env(PARAMETERS)]} {
    foreach parameter $::env(PARAMETERS) { lappend rtl_options -parameter $parameter }
}
foreach box $blackboxes { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}$::env(RTL)
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# BUILD
synthesize -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.rpt
if {[info exists ::env(KEEP_UNITS)]} {
    report_cell_usage > $out/units.rpt
}
report_checks -path_count 20 > $out/paths.rpt
report_checks -path_count 5000 -format end > $out/ends.rpt
report_estimate -path_count 4 > $out/estimate.rpt
write_netlist $out/synth_raw.v
