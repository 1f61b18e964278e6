source flow/common.tcl
open_stage 4_gplace
set_routing_layers -signal $signal_layers

# REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZE
detailed_placement
improve_placement
check_placement

require_constrained
save_stage 5_place
