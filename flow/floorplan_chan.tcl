source flow/common.tcl

read_libraries
read_verilog $out/synth.v
link_design $level
read_constraints

# SCAN FLOPS
source flow/scan_swap.tcl

# OUTLINE
# The core holds the measured cell area at the target utilization beside the
# SRAMs and their keep-outs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set sram [[ord::get_db] findMaster $sram_cell]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set keepout_area [expr {4 * ($sram_width + $macro_halo) * ($sram_height + $macro_halo)}]
set core_area [expr {$cell_area / $target_utilization + $keepout_area}]
set row_height 3.78
set site_width 0.48
set core_width [expr {$site_width * round(sqrt($core_area * $core_aspect) / $site_width)}]
set core_height [expr {$row_height * ceil($core_area / $core_width / $row_height)}]
puts [format "cell area %.0f um2, keep-outs %.0f um2, core %.2f x %.2f um" $cell_area $keepout_area $core_width $core_height]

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
# History and synthesis memories sit in the north corners with their pins
# facing south; the reference and tap memories sit side by side in the middle
# of the south edge, mirrored so that their pins face north.
set middle [expr {$site_width * round(($x0 + $x1) / 2 / $site_width)}]
place_macro -macro_name [find_macro u_mem_ana] -location [list $x0 [expr {$y1 - $sram_height}]] -orientation R0 -exact
place_macro -macro_name [find_macro u_mem_syn] -location [list [expr {$x1 - $sram_width}] [expr {$y1 - $sram_height}]] -orientation R0 -exact
# The two south memories keep a small gap, since their outer shapes may not abut.
set half_gap [expr {$site_width * round($sram_gap / 2 / $site_width)}]
place_macro -macro_name [find_macro u_mem_ref] -location [list [expr {$middle - $half_gap - $sram_width}] $y0] -orientation MX -exact
place_macro -macro_name [find_macro u_mem_tap] -location [list [expr {$middle + $half_gap}] $y0] -orientation MX -exact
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
# The sample enters on the west edge; everything else faces the top logic on
# the east edge, below the north-east memory.
set band_top [expr {$y1 - $sram_height - $macro_halo}]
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
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:$y0-$band_top
set_io_pin_constraint -pin_names $east_ports -region right:$y0-$band_top
place_pins -hor_layers $pin_layer -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# The clock pin sits on Metal5 at mid-height, where the trunk starts its run
# west along the middle of the logic band.
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $die_right [expr {($y0 + $y1) / 2}]] -pin_size {1.0 0.4} -force_to_die_boundary

save_stage 2_floorplan
