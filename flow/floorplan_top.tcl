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
# Placement adds a buffer at every switching port and a tie cell at every
# tied pin, so the column is sized with these counted.
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL}} continue
    if {[$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]]} { incr ports }
}
set tied_pins 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr tied_pins [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
    }
}
foreach {count cell} [list $ports $port_buffer_cell $tied_pins $tie_cell] {
    set master [[ord::get_db] findMaster $cell]
    set cell_area [expr {$cell_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts "port buffers $ports, tie cells $tied_pins"

set partition [[ord::get_db] findMaster imc_chan]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set row_height 3.78
set site_width 0.48
set count [llength $partitions]
# Whole rows; the small term keeps a height of exactly whole rows from
# rounding up to one row more.
set core_height [expr {$row_height * ceil(($count * $partition_height + ($count - 1) * $channel) / $row_height - 1e-6)}]
set logic_width [expr {$cell_area / $target_utilization / $core_height}]
set core_width [expr {$site_width * ceil(($repeater_strip + $partition_width + $column_gap + $logic_width) / $site_width)}]

set x0 [expr {$site_width * $core_margin_sites}]
set y0 [expr {$row_height * $core_margin_rows}]
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set die_width [expr {$x1 + $x0}]
set die_height [expr {$y1 + $y0}]
puts [format "top logic %.0f um2 in a column %.1f um wide; die %.1f x %.1f um (%.2f:1)" \
    $cell_area $logic_width $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area [list $x0 $y0 $x1 $y1]

# TRACKS
# The platform's tracks miss the cells' grid. These follow the site width in x
# and a ninth of the row height in y, so that every pin lies on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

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
set logic_x [expr {$partition_right + $column_gap}]
create_blockage -soft -region [list $x0 $y0 [expr {$x0 + $repeater_strip}] $y1]
create_blockage -soft -region [list $partition_right $y0 $logic_x $y1]
foreach upper [lrange $bands 0 end-1] lower [lrange $bands 1 end] {
    create_blockage -soft -region [list $x0 [lindex $lower 1] $partition_right [lindex $upper 0]]
}

# PINS
# Sample pins face their partition on the west edge and output pins level with
# it on the east edge. Bus, chirp and bus reset are on the north edge over the
# top column and the gap, which the column alone could hold only at 93% of its
# pin places. Reset and test are on the south edge, the clocks mid-height on
# the east.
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
set_io_pin_constraint -pin_names [get_ports {s_axi_* chirp_start bus_rst_n}] -region top:$partition_right-$x1
set_io_pin_constraint -pin_names [get_ports {rst_n test_mode scan_en scan_in* scan_out*}] -region bottom:$logic_x-$x1
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks

# The clock pins move to Metal5, the trunk's own layer, so that the root nets
# leave them at the trunk rule without a climb from the pin layer. Each stands
# midway between two rails, since the rails' vias up to the TopMetal1 strap
# nearest the edge fill Metal5 on the rails' own heights.
foreach clock {clk bus_clk} {
    lassign [[$block findBTerm $clock] getFirstPinLocation] placed pin_x pin_y
    set pin_y [expr {$y0 + $row_height * (floor((double($pin_y) / $dbu - $y0) / $row_height) + 0.5)}]
    place_pin -pin_name $clock -layer $clock_pin_layer -location [list $die_width $pin_y] \
        -pin_size {1.0 0.4} -force_to_die_boundary
}

# CLOCK PIN ACCESS
# The clock pins sit between the output pins of partitions 1 and 2, whose port
# buffers gather at the edge. A hard blockage in front of the clock pins keeps
# them off, so that the root nets can rise to the trunk layers at the pin.
create_blockage -region [list [expr {$x1 - $clock_pin_keepout}] [expr {$middle - $clock_pin_keepout}] \
    $x1 [expr {$middle + $clock_pin_keepout}]]

# MID-HEIGHT FENCE
# Every partition input leaves a register of frame_ctrl, ifd or coef_bank,
# and the bank's registers that clk logic reads feed ifd and frame_ctrl. Left
# to the placer, these gathered near the south and north ends of the column,
# up to 2 mm from the far partition, and so did the reset synchronizers,
# whose outputs reach every partition. A fence at mid-height, west of the
# clock pins' keep-out, holds them during global placement: ifd, frame_ctrl
# and both synchronizers whole, the registers that launch into partition
# inputs, and the bus_clk registers of the bank with a timed path into clk.
proc fence_member {inst} {
    global fence_members fence_area dbu
    if {[dict exists $fence_members [$inst getName]]} return
    set master [$inst getMaster]
    dict set fence_members [$inst getName] $inst
    set fence_area [expr {$fence_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set fence_members {}
set fence_area 0.0
foreach inst [$block getInsts] {
    foreach unit {u_ifd u_frame_ctrl u_rst_sync_clk u_rst_sync_bus} {
        if {[string match $unit.* [$inst getName]]} { fence_member $inst }
    }
}

set partition_inputs {}
foreach name $partitions {
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] ne "input"} continue
        set port [get_property $pin lib_pin_name]
        if {$port in {clk rst_n scan_en test_mode} || [string match scan_in* $port]} continue
        lappend partition_inputs $pin
    }
}
set launch 0
foreach pin [get_fanin -to $partition_inputs -startpoints_only -flat] {
    set cell [get_full_name [get_cells -quiet -of_objects $pin]]
    if {$cell eq ""} continue
    fence_member [$block findInst $cell]
    incr launch
}

set bank 0
foreach inst [$block getInsts] {
    if {![string match u_axil_regs.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    if {![llength [find_timing_paths -from [get_cells [$inst getName]] -to [get_clocks clk] -path_delay max]]} continue
    fence_member $inst
    incr bank
}
if {!$launch || !$bank} { error "fence found $launch launching and $bank bank registers" }

set fence_x1 [expr {$x1 - $clock_pin_keepout}]
set fence_height [expr {$row_height * ceil($fence_area / $fence_density / ($fence_x1 - $logic_x) / $row_height)}]
set fence_y0 [expr {$y0 + $row_height * round(($middle - $fence_height / 2 - $y0) / $row_height)}]
set region [odb::dbRegion_create $block mid_height]
odb::dbBox_create $region [expr {round($logic_x * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
    [expr {round($fence_x1 * $dbu)}] [expr {round(($fence_y0 + $fence_height) * $dbu)}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region mid_height]
dict for {name inst} $fence_members {
    $group addInst $inst
}
puts [format "mid-height fence: %d cells (%d launching, %d bank registers), %.0f um2, %.1f x %.1f um from %.1f um" \
    [dict size $fence_members] $launch $bank $fence_area [expr {$fence_x1 - $logic_x}] $fence_height $fence_y0]

save_stage 2_floorplan
