source flow/common.tcl
open_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under TopMetal1 straps in the top column, and TopMetal2 straps
# across the whole die, which are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2_width -pitch $strap_tm2_pitch -offset [expr {$strap_tm2_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# The partitions bring their supplies up on TopMetal1 pins; the top joins them
# from TopMetal2 with vias alone.
define_pdn_grid -name partition -macro -cells imc_chan -voltage_domains CORE -halo 0
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
require_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage 3_grid
