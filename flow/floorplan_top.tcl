source flow/common.tcl

read_libraries
read_verilog $out/synth.v
link_design $level
read_constraints

# SCAN FLOPS
source flow/scan_swap.tcl

# OUTLINE
# The partitions stand in a column on the west with plain channels between
# them. The top logic fills a column on the east, as wide as its measured
# cell area needs at the target utilization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set partition [[ord::get_db] findMaster imc_chan]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set row_height 3.78
set site_width 0.48
set count [llength $partitions]
set core_height [expr {$row_height * ceil(($count * $partition_height + ($count - 1) * $channel) / $row_height)}]
set logic_width [expr {$cell_area / $target_utilization / $core_height}]
set core_width [expr {$site_width * ceil(($repeater_strip + $partition_width + $channel + $logic_width) / $site_width)}]

set x0 [expr {$site_width * $core_margin_sites}]
set y0 [expr {$row_height * $core_margin_rows}]
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set die_width [expr {$x1 + $x0}]
set die_height [expr {$y1 + $y0}]
puts [format "top logic %.0f um2 in a column %.1f um wide; die %.1f x %.1f um (%.2f:1)" \
    $cell_area $logic_width $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area [list $x0 $y0 $x1 $y1]
source $platform/make_tracks.tcl

# PARTITIONS
# Partition 0 stands at the north. Each row of the column is snapped to the
# placement grid.
set bands {}
set index 0
foreach name $partitions {
    set y [expr {$y1 - ($index + 1) * $partition_height - $index * $channel}]
    set y [expr {$y0 + $row_height * round(($y - $y0) / $row_height)}]
    place_macro -macro_name $name -location [list [expr {$x0 + $repeater_strip}] $y] -orientation R0 -exact
    lappend bands [list $y [expr {$y + $partition_height}]]
    incr index
}
require_legal_macros

# KEEP-OUTS
# The channels and the strip along the west edge keep their rows for the
# repeaters of long nets (rx_valid reaches all four partitions and the frame
# counter), but soft blockages keep the placer's logic out of them.
cut_rows -halo_width_x $macro_clearance -halo_width_y $macro_clearance
set partition_right [expr {$x0 + $repeater_strip + $partition_width}]
set logic_x [expr {$partition_right + $channel}]
create_blockage -soft -region [list $x0 $y0 [expr {$x0 + $repeater_strip}] $y1]
create_blockage -soft -region [list $partition_right $y0 $logic_x $y1]
foreach upper [lrange $bands 0 end-1] lower [lrange $bands 1 end] {
    create_blockage -soft -region [list $x0 [lindex $lower 1] $partition_right [lindex $upper 0]]
}

# PINS
# Sample pins face their partition on the west edge and output pins level with
# it on the east edge. Bus, chirp and bus reset are on the north edge over the
# top column, reset and test on the south edge, the clocks mid-height on the east.
set middle [expr {($y0 + $y1) / 2}]
set index 0
foreach band $bands {
    lassign $band low high
    set_io_pin_constraint -pin_names [get_ports "rx${index}_*"] -region left:$low-$high
    set_io_pin_constraint -pin_names [get_ports "out${index}_*"] -region right:$low-$high
    incr index
}
set_io_pin_constraint -pin_names [get_ports rx_valid] -region left:[expr {$middle - 20}]-[expr {$middle + 20}]
set_io_pin_constraint -pin_names [get_ports {clk bus_clk}] -region right:[expr {$middle - 10}]-[expr {$middle + 10}]
set_io_pin_constraint -pin_names [get_ports {s_axi_* chirp_start bus_rst_n}] -region top:$logic_x-$x1
set_io_pin_constraint -pin_names [get_ports {rst_n test_mode scan_en scan_in* scan_out*}] -region bottom:$logic_x-$x1
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks

save_stage 2_floorplan
