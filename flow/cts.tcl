source flow/common.tcl
open_stage 5_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TRUNK
source flow/trunk_$level.tcl

# TREE
# The builder keeps the trunk's cells and builds a balanced tree below them.
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -apply_ndr none

# TRUNK RULE
# Every clock net that drives no register or macro is a trunk net. These keep
# to Metal4 and Metal5 (the clock layers above) at double width and spacing.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set leaves {}
foreach pin [all_registers -clock_pins] { dict set leaves [[sta::sta_to_db_pin $pin] getName] 1 }
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock] || [dict exists $leaves [$iterm getName]]} { set leaf 1; break }
    }
    if {$leaf} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
}
puts "trunk nets: $trunk_nets"

# TIMING WITH THE TREE
# The SDC is read again so that the port delays count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
report_worst_slack -max
report_worst_slack -min
require_constrained
save_stage 6_cts
