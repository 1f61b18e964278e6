# An H-tree in the top column: one level from mid-height to the points level
# with the channels between partitions 0 and 1 and between 2 and 3, and one
# more from each of these to the clock pins of the two partitions beside it.
# The branches of each level are of equal length.
set root_net [[[$block findBTerm clk] getNet] getName]
set column_x 0.0
set pins {}
foreach name $partitions {
    set inst [$block findInst $name]
    set box [[$inst findITerm clk] getBBox]
    lappend pins [list $name [expr {[$box xMax] / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set column_x [expr {max($column_x, [[$inst getBBox] xMax] / double($dbu) + $column_gap + $trunk_inset)}]
}

# Leaves beside each partition's clock pin, in the gap east of it.
set leaves {}
foreach pin $pins {
    lassign $pin name x y
    set leaf [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $name/clk] \
        -location [list [expr {$x + $column_gap / 2}] $y] -buffer_name clk_htree_leaf -net_name clk_htree_leaf]
    lappend leaves [list [get_full_name $leaf] $y]
}

# Branch points level with the channels, joined at mid-height.
set branches {}
foreach {upper lower} $leaves {
    set y [expr {([lindex $upper 1] + [lindex $lower 1]) / 2}]
    set branch [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins [list [lindex $upper 0]/A [lindex $lower 0]/A]] \
        -location [list $column_x $y] -buffer_name clk_htree_branch -net_name clk_htree_branch]
    lappend branches [list [get_full_name $branch] $y]
}
# The root stands level with the clock pin rather than midway between the
# branch points, so that the root wire leaves the pin straight west on the
# trunk layer. A pin 15 um off the root's row took a narrow jog that the
# trunk rule refuses. The branches then differ by a few microns.
set y [expr {[lindex [[$block findBTerm clk] getFirstPinLocation] 2] / double($dbu)}]
set root [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins [list [lindex $branches 0 0]/A [lindex $branches 1 0]/A]] \
    -location [list $column_x $y] -buffer_name clk_htree_root -net_name clk_htree_root]

set trunk_cells [concat [list [get_full_name $root]] [lmap item $branches { lindex $item 0 }] [lmap item $leaves { lindex $item 0 }]]
set_dont_touch [get_cells $trunk_cells]
detailed_placement
