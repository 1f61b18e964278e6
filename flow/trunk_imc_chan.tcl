# The trunk enters at the clock pin and runs west along the middle of the
# logic band to the centre of the partition, where the balanced tree begins.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set pin_x [expr {[$core xMax] / double($dbu)}]
set pin_y [expr {[lindex [[$block findBTerm clk] getFirstPinLocation] 2] / double($dbu)}]
set root_net [[[$block findBTerm clk] getNet] getName]

set spine [insert_buffer -buffer_cell $trunk_cell -net $root_net -location [list $middle_x $pin_y] \
    -buffer_name clk_trunk -net_name clk_trunk]
set spine_cells [list [get_full_name $spine]]
for {set index 1} {$index <= $trunk_repeaters} {incr index} {
    set x [expr {$middle_x + ($pin_x - $middle_x) * $index / ($trunk_repeaters + 1.0)}]
    set repeater [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins [lindex $spine_cells end]/A] \
        -location [list $x $pin_y] -buffer_name clk_trunk -net_name clk_trunk]
    lappend spine_cells [get_full_name $repeater]
}
set_dont_touch [get_cells $spine_cells]
detailed_placement
