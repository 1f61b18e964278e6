source flow/common.tcl
open_stage 4_gplace
plan_sram_advance
set_routing_layers -signal $signal_layers

# REPAIR
# Setup is repaired here already so that the placed timing reads within reach
# of the clock; hold waits for the clock tree.
run_hook repair_options
estimate_parasitics -placement
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup

# LEGALIZE
detailed_placement
improve_placement
check_placement

require_constrained
save_stage 5_place
