# FLOORPLAN
set target_utilization 0.53
set core_aspect 5.45                    ;# width over height, from the die plan
set core_margin_sites 10
set core_margin_rows 1
set macro_halo 10.0
set west_ports {rx_i* rx_q* rx_valid}
set pin_layer Metal3

# POWER GRID
set rail_width 0.44
set sram_strap_width 2.2
set sram_strap_pitch 20.0
set sram_strap_offset 8.0
set strap_tm1_width 4.0
set strap_tm1_pitch 75.6

# SCAN
set scan_master sg13g2_sdfrbpq_1
set scan_chains 4
set scan_side east

# PLACEMENT
set place_density 0.62
set signal_layers Metal2-TopMetal1
