# FLOORPLAN
set target_utilization 0.56
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}   ;# north to south
set channel 40.0
set repeater_strip 20.16
set macro_clearance 1.0
set core_margin_sites 21
set core_margin_rows 3
set pin_layer_h Metal3
set pin_layer_v Metal4

# POWER GRID
set rail_width 0.44
set strap_tm1_width 4.0
set strap_tm1_pitch 75.6
set strap_tm2_width 6.0
set strap_tm2_pitch 75.6

# SCAN
set scan_master sg13g2_sdfrbpq_1
set scan_domains {clk 16 bus_clk 17}
set scan_side south

# PLACEMENT
set place_density 0.66
set signal_layers Metal2-TopMetal1
