source flow/common.tcl
open_stage 3_grid
set_routing_layers -signal $signal_layers

# FIRST PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# SECOND PLACEMENT
global_placement -incremental -routability_driven -density $place_density

require_constrained
save_stage 4_gplace
