source flow/common.tcl
open_stage 7_groute
set_routing_layers -signal $signal_layers -clock $clock_layers
aim_at_signoff

# The repair on extracted wires acts only on broken limits, so it gets the
# data slew limit less the design margin.
set_max_transition $repair_slew_limit [current_design]

# ROUTE
set trunk [trunk_nets]
run_hook trunk_layers
detailed_route -output_drc $out/reports/route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer [lindex [split $signal_layers -] 1]

# REPAIR
# Timing is repaired on extracted wires, which routes the changed nets again.
# The extraction holds one model, so the repair runs twice: with max RC for
# setup and the slow corner, then with min RC, where the fast corner's hold
# reads as sign-off reads it and setup is met by far. The layout tool's
# extraction reads the SRAM reads up to 0.06 ns better than sign-off (run 36),
# so the routed repair keeps a larger setup margin.
if {[info exists rc_corners]} {
    set routed_rules [list [corner_rules slow] [corner_rules fast]]
    set setup_margin $routed_setup_margin
}
run_hook route_repair

# CHECKS
check_antennas -report_file $out/reports/antenna.rpt
require_constrained
save_stage 8_route
