source flow/common.tcl
open_stage 3_grid
set_routing_layers -signal $signal_layers

# TIE CELLS
# Every tied pin gets its own tie cell beside it before the first placement.
# A shared tie net would be buffered across the die, and the flow's timer
# skips slew on constant nets where sign-off does not.
repair_tie_fanout -separation $tie_separation

# FIRST PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# SECOND PLACEMENT
global_placement -incremental -routability_driven -density $place_density

require_constrained
save_stage 4_gplace
