source flow/common.tcl
open_stage 4_gplace
set_routing_layers -signal $signal_layers

# REPAIR
# Setup is repaired here already so that the placed timing reads within reach
# of the clock; hold waits for the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZE
detailed_placement
improve_placement
check_placement

require_constrained
save_stage 5_place
