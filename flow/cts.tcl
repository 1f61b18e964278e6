source flow/common.tcl
open_stage 5_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TRUNK
source flow/trunk_$level.tcl

# TREE
# The builder keeps the trunk's cells and builds a balanced tree below them.
set tree_options {}
run_hook tree_options
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -apply_ndr none {*}$tree_options

# CLOCK BALANCE
# A clock that trades data with another but reaches its registers earlier is
# held back at its root by a chain of buffers, until the mean arrivals at the
# slow corner lie within one buffer of each other.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach {early reference} $balanced_clocks {
    set root [[[$block findBTerm $early] getNet] getName]
    set chain {}
    for {set count 0} {$count < 40} {incr count} {
        estimate_parasitics -placement
        set gap [expr {[mean_clock_arrival $reference slow] - [mean_clock_arrival $early slow]}]
        if {$gap < $balance_step} break
        lappend chain [get_full_name [insert_buffer -buffer_cell $balance_cell -net $root -buffer_name ${early}_delay -net_name ${early}_delay]]
    }
    puts [format "%s held back by %d buffers, %.3f ns from %s" $early [llength $chain] $gap $reference]
    if {[llength $chain]} { set_dont_touch [get_cells $chain] }
}
if {[info exists macro_skew_max]} { source flow/macro_skew.tcl }
detailed_placement

# TRUNK RULE
# The trunk keeps to Metal4 and Metal5 (the clock layers above) at double
# width and spacing.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunk [trunk_nets]
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk nets: [llength $trunk]"

# TIMING WITH THE TREE
# The SDC is read again so that the port delays count from the tree's mean arrival.
read_constraints
set_propagated_clock [all_clocks]
run_hook repair_options
aim_at_signoff
estimate_parasitics -placement
report_clock_skew
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
if {[info exists recover_power]} { repair_timing -recover_power $recover_power -setup_margin $setup_margin }
repair_timing -hold -hold_margin $hold_margin

pad_trunk_cells
detailed_placement
check_placement
foreach net [trunk_nets] {
    if {[$net getNonDefaultRule] eq "NULL"} { assign_ndr -ndr clock_trunk -net [$net getName] }
}
report_worst_slack -max
report_worst_slack -min
require_constrained
save_stage 6_cts
