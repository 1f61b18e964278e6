# RC CORNERS
set rc_corners {slow 1.12 fast 0.88}    ;# wire capacitance of sign-off's max and min RC

# FLOORPLAN
set target_utilization 0.53
set core_aspect 5.65                    ;# width over height, from the die plan of the landscape outline at two lanes
set strap_step 37.8                     ;# half the top's TopMetal2 strap pitch
set channel_rows 11                     ;# of the top, between partitions
set core_margin_sites 4                  ;# pin access on the west and east edges
set core_margin_rows 1
set macro_halo 10.0
set sram_pair_centre 0.66                ;# of the core width, the canceller's centroid in the first placement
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
set sram_advance 0.4                    ;# ns, of each read port's clock pin until the tree gives it (0.43 to 0.60 in run 36)
set signal_layers Metal2-TopMetal1
# No rough_buffers: the placer keeps the buffers of its timing-driven pass,
# since without them the release 4.0 partition filled its rows to 0.605
# against 0.60 (run 37).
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
set spare_clocks {clk}
set spare_trunk_clearance 10.0          ;# um from the trunk's path

# CLOCK TREE
set clock_layers Metal4-Metal5          ;# trunk nets, every level above the leaves
set trunk_cell sg13g2_buf_16
set trunk_padding 2                     ;# sites kept free beside each trunk cell
set trunk_repeaters 2                   ;# between the pin and the middle of the band
set cluster_size 8                      ;# the library's fanout limit
set leaf_slew 0.20                      ;# ns at the registers, slow corner with max RC
set max_skew 0.15
set balanced_clocks {}
set design_margin 5                      ;# percent inside the slew and capacitance limits
set repair_slew_limit 0.76               ;# the SDC's 0.8 ns less the design margin, for the routed repair
set setup_margin 0.05
set hold_margin 0.1                     ;# the SRAMs' hold needs it
set recover_power 100                   ;# percent of the paths with slack that give it back, after setup repair

# ROUTING
set routed_setup_margin 0.1
set trunk_repair_rounds 3
set trunk_clearance 2.0                 ;# um around a narrow trunk wire, times the round
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 20

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SRAM CLOCK ADVANCE
set macro_skew_max 0.6                  ;# ns, at most about two tree levels
set macro_hold_margin 0.3               ;# ns of read hold kept at the fast corner
set macro_skew_cell sg13g2_buf_8
set macro_skew_buffers sg13g2_buf_*
set macro_skew_inverters sg13g2_inv_*
set macro_skew_inverter sg13g2_inv_8

# REPAIR AIM
# The partition is laid out with release 3.0's aim, which kept 0.33 ns more
# func_aged setup slack at sign-off than the aim above for 0.73 mW (runs 43
# and 44). AIM=power keeps the aim above, for the comparison in each release.
if {![info exists ::env(AIM)] || $::env(AIM) ne "power"} { source flow/aim_margin.tcl }
