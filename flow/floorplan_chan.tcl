source flow/common.tcl

read_libraries
read_verilog $out/synth.v
link_design $level
read_constraints

# SCAN FLOPS
source flow/scan_swap.tcl

# OUTLINE
# The core holds the measured cell area at the target utilization beside the
# SRAMs and their keep-outs. Each SRAM stands on one edge of the core, so its
# keep-out counts on one long and one short side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48
set cell_area 0.0
set keepout_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        set keepout_area [expr {$keepout_area + ($width + $macro_halo) * ($height + $macro_halo)}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
set core_area [expr {$cell_area / $target_utilization + $keepout_area}]

# The top's TopMetal2 straps must cross every partition alike, so the
# partition with one channel repeats at a whole number of half strap pitches.
# The core takes the row count nearest the planned aspect that does.
set planned_rows [expr {round(sqrt($core_area / $core_aspect) / $row_height)}]
set core_rows ""
for {set offset 0} {$offset <= 10 && $core_rows eq ""} {incr offset} {
    foreach rows [list [expr {$planned_rows - $offset}] [expr {$planned_rows + $offset}]] {
        set repeat [expr {($rows + 2 * $core_margin_rows + $channel_rows) * $row_height / $strap_step}]
        if {$core_rows eq "" && abs($repeat - round($repeat)) < 1e-6} { set core_rows $rows }
    }
}
if {$core_rows eq ""} { error "no row count near $planned_rows repeats on the strap grid" }
set core_height [expr {$row_height * $core_rows}]
puts [format "core of %d rows (%d planned), repeat %.2f um" $core_rows $planned_rows \
    [expr {($core_rows + 2 * $core_margin_rows + $channel_rows) * $row_height}]]
set core_width [expr {$site_width * ceil($core_area / $core_height / $site_width)}]
puts [format "cell area %.0f um2, keep-outs %.0f um2, core %.2f x %.2f um, utilization %.3f" $cell_area $keepout_area \
    $core_width $core_height [expr {$cell_area / ($core_width * $core_height - $keepout_area)}]]

set x0 [expr {$site_width * $core_margin_sites}]
set y0 [expr {$row_height * $core_margin_rows}]
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$x1 + $x0}] [expr {$y1 + $y0}]] \
    -core_area [list $x0 $y0 $x1 $y1]

# TRACKS
# The platform's tracks miss the cells' grid. These follow the site width in x
# and a ninth of the row height in y, so that every pin lies on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# The analysis history sits in the north-west corner, where the samples enter,
# and the synthesis history in the north-east corner, where the output leaves.
# Both face their pins south. The reference and tap memories are read only by
# the canceller, so they stand side by side on the south edge, mirrored so
# that their pins face north, centred under the canceller's cells as the
# first placement put them.
proc macro_size {name} {
    set master [[[ord::get_db_block] findInst [find_macro $name]] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [macro_size u_mem_ana] width height
place_macro -macro_name [find_macro u_mem_ana] -location [list $x0 [expr {$y1 - $height}]] -orientation R0 -exact
lassign [macro_size u_mem_syn] width height
place_macro -macro_name [find_macro u_mem_syn] -location [list [expr {$x1 - $width}] [expr {$y1 - $height}]] -orientation R0 -exact
set ref_width [lindex [macro_size u_mem_ref] 0]
set tap_width [lindex [macro_size u_mem_tap] 0]
set pair_x0 [expr {$x0 + $core_width * $sram_pair_centre - ($ref_width + $tap_width) / 2}]
set pair_x0 [expr {$site_width * round(min($pair_x0, $x1 - $ref_width - $tap_width) / $site_width)}]
place_macro -macro_name [find_macro u_mem_ref] -location [list $pair_x0 $y0] -orientation MX -exact
place_macro -macro_name [find_macro u_mem_tap] -location [list [expr {$pair_x0 + $ref_width}] $y0] -orientation MX -exact
require_legal_macros

# KEEP-OUTS
# Rows are cut around each SRAM, and a placement blockage over the same area
# keeps the global placer out, which does not look at the rows.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach name {u_mem_ana u_mem_syn u_mem_ref u_mem_tap} {
    set box [[$block findInst [find_macro $name]] getBBox]
    create_blockage -region [list \
        [expr {max($x0, [$box xMin] / $dbu - $macro_halo)}] [expr {max($y0, [$box yMin] / $dbu - $macro_halo)}] \
        [expr {min($x1, [$box xMax] / $dbu + $macro_halo)}] [expr {min($y1, [$box yMax] / $dbu + $macro_halo)}]]
}

# PINS
# The sample enters on the west edge below the analysis history; everything
# else faces the top logic on the east edge, below the synthesis history.
set west_top [expr {$y1 - [lindex [macro_size u_mem_ana] 1] - $macro_halo}]
set east_top [expr {$y1 - [lindex [macro_size u_mem_syn] 1] - $macro_halo}]
set east_ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set west 0
    foreach pattern $west_ports {
        if {[string match $pattern $name]} { set west 1 }
    }
    if {!$west} { lappend east_ports $name }
}
# The shared strobe stands at mid-height, where its wires from the top's pin
# to partitions 0 and 3 are equal and shortest.
set middle [expr {($y0 + $y1) / 2}]
set_io_pin_constraint -pin_names [get_ports rx_valid] -region left:[expr {$middle - 20}]-[expr {$middle + 20}]
set_io_pin_constraint -pin_names [get_ports [lsearch -all -inline -not $west_ports rx_valid]] -region left:$y0-$west_top
set_io_pin_constraint -pin_names $east_ports -region right:$y0-$east_top
place_pins -hor_layers $pin_layer -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# The clock pin sits on Metal5 at mid-height, where the trunk starts its run
# west along the middle of the logic band.
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $die_right $middle] -pin_size {1.0 0.4} -force_to_die_boundary

save_stage 2_floorplan
