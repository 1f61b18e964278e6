# RC CORNERS
# The gated clocks of the coefficient store spread over hundreds of microns of
# the long column, and their routed leaves skewed a byte by 0.42 ns, which a
# repair on nominal wires alone left as a hold miss of 0.113 ns at the fast
# corner. The routed repair runs at sign-off's max and min RC, as in the
# partition.
set rc_corners {slow 1.12 fast 0.88}    ;# wire capacitance of sign-off's max and min RC

# FLOORPLAN
set target_utilization 0.56
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}   ;# north to south
set channel 41.58                       ;# eleven rows, so that partitions repeat at 16 half strap pitches
set column_gap 60.0                    ;# between the partitions and the top column, the channel limit, for upright tracks
set repeater_strip 20.16
set macro_clearance 1.0
set core_margin_sites 21
set core_margin_rows 3
set pin_layer_h Metal3
set pin_layer_v Metal4
set clock_pin_layer Metal5
set clock_pin_keepout 25.0              ;# um around the clock pins, free of cells
set fence_density 0.30                   ;# of the mid-height fence during global placement, from the column crossing count
set port_buffer_cell sg13g2_buf_1       ;# as placement's port buffers
set tie_cell sg13g2_tielo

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
set place_density 0.58                   ;# the column's utilization at the first placement, for the vertical tracks
set gated_units {u_coef_bank}            ;# each clock gate fenced with its registers for the second placement
set gate_cell sg13g2_slgcp_1
set gated_density 0.75                  ;# the column holds the mid-height fence and these beside the rest of the top logic
set signal_layers Metal2-TopMetal1
set tie_separation 1.0

# SPARE CELLS
set spare_share 0.01                    ;# of the level's cells, in whole groups
set spare_mix {
    sg13g2_nand2_1 5 sg13g2_inv_1 2 sg13g2_nor2_1 2 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_a21oi_1 1
    sg13g2_xnor2_1 1 sg13g2_xor2_1 1 sg13g2_buf_2 1 sg13g2_sdfrbpq_1 1
}
set spare_flop_pins {CLK RESET_B SCD SCE}
set spare_tie sg13g2_tielo
set spare_tie_fanout 4                  ;# half the library's limit, for the slew of the tie net
set spare_clocks {clk bus_clk}          ;# taken in turn by the groups
set spare_trunk_clearance 10.0          ;# um from the trunk's path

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
set design_margin 15                     ;# percent inside the slew and capacitance limits; max RC adds 12%
set repair_slew_limit 0.68               ;# the SDC's 0.8 ns less the design margin
set setup_margin 0.1
set routed_setup_margin 0.1
set hold_margin 0.1

# ROUTING
set trunk_repair_rounds 3
set trunk_clearance 2.0                 ;# um around a narrow trunk wire, times the round
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 20

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
