# The builder's own leaf slew aim (167 ps from the clock's 0.4 ns limit) left
# a fifth of the leaves short of the fanout limit. A slower aim fills them.
if {[info exists ::leaf_slew]} { lappend ::tree_options -max_slew $::leaf_slew }
