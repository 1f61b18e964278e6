source flow/common.tcl
open_stage 7_groute
set_routing_layers -signal $signal_layers -clock $clock_layers
aim_at_signoff

# The repair on extracted wires acts only on broken limits, and its nominal
# extraction reads slews up to 12% below sign-off's max RC. It therefore gets
# the data slew limit less the design margin.
set_max_transition $repair_slew_limit [current_design]

# ROUTE
set trunk [trunk_nets]
run_hook trunk_layers
detailed_route -output_drc $out/reports/route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer [lindex [split $signal_layers -] 1]

# REPAIR
# Timing is repaired on extracted wires, which routes the changed nets again.
# The extraction takes the slow corner's max RC for both corners, since it
# holds one model, which leaves the fast corner's hold a little optimistic.
set routed_rules [corner_rules slow]
run_hook route_repair

# CHECKS
check_antennas -report_file $out/reports/antenna.rpt
require_constrained
save_stage 8_route
