source flow/common.tcl
open_stage 7_groute
set_routing_layers -signal $signal_layers -clock $clock_layers
aim_at_signoff

# ROUTE
set trunk [trunk_nets]
run_hook trunk_layers
detailed_route -output_drc $out/reports/route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer [lindex [split $signal_layers -] 1]

# REPAIR
# Timing is repaired on extracted wires, which routes the changed nets again.
run_hook route_repair

# CHECKS
check_antennas -report_file $out/reports/antenna.rpt
require_constrained
save_stage 8_route
