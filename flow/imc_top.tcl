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
set scan_port_buffer sg13g2_buf_1
set scan_domains {clk 16 bus_clk 17}
set scan_side south

# PLACEMENT
set place_density 0.66
set signal_layers Metal2-TopMetal1
set tie_separation 1.0

# CLOCK TREE
set clock_layers Metal4-Metal5          ;# trunk nets, every level above the leaves
set trunk_cell sg13g2_buf_16
set trunk_padding 2                     ;# sites kept free beside each trunk cell
set trunk_inset 20.0                    ;# of the H-tree from the west edge of the top column
set cluster_size 8                      ;# the library's fanout limit
set max_skew 0.15
set balanced_clocks {bus_clk clk}        ;# bus_clk held back to clk's arrival
set balance_cell sg13g2_buf_4
set balance_step 0.12
set late_cell_derate 1.16                ;# the aged 1.092 and 6% towards sign-off
set late_net_derate 1.12                 ;# 1.05 and 6%
set setup_margin 0.1
set hold_margin 0.1

# ROUTING
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 20

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
