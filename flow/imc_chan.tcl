# FLOORPLAN
set target_utilization 0.53
set core_aspect 5.45                    ;# width over height, from the die plan
set core_margin_sites 10
set core_margin_rows 1
set macro_halo 10.0
set west_ports {rx_i* rx_q* rx_valid}
set pin_layer Metal3
set clock_pin_layer Metal5

# POWER GRID
set rail_width 0.44
set sram_strap_width 2.2
set sram_strap_pitch 20.0
set sram_strap_offset 8.0
set strap_tm1_width 4.0
set strap_tm1_pitch 75.6

# SCAN
set scan_master sg13g2_sdfrbpq_1
set scan_port_buffer sg13g2_buf_1
set scan_chains 4
set scan_side east

# PLACEMENT
set place_density 0.62
set signal_layers Metal2-TopMetal1
set tie_separation 1.0

# CLOCK TREE
set clock_layers Metal4-Metal5          ;# trunk nets, every level above the leaves
set trunk_cell sg13g2_buf_16
set trunk_padding 2                     ;# sites kept free beside each trunk cell
set trunk_repeaters 2                   ;# between the pin and the middle of the band
set cluster_size 8                      ;# the library's fanout limit
set max_skew 0.15
set balanced_clocks {}
set late_cell_derate 1.16                ;# the aged 1.092 and 6% towards sign-off
set late_net_derate 1.12                 ;# 1.05 and 6%
set setup_margin 0.1
set hold_margin 0.1                     ;# the SRAMs' hold needs it

# ROUTING
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 20

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
