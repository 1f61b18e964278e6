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
# The extraction holds one model, so both corners take the slow corner's max
# RC. With it the SRAM write holds read about 0.05 ns better at the fast
# corner than sign-off's min RC, and the layout tool's extraction reads the
# SRAM reads up to 0.06 ns better than sign-off (run 36). The routed repair
# keeps larger margins for both.
set routed_rules [corner_rules slow]
if {[info exists routed_setup_margin]} {
    set setup_margin $routed_setup_margin
    set hold_margin $routed_hold_margin
}
run_hook route_repair

# CHECKS
check_antennas -report_file $out/reports/antenna.rpt
require_constrained
save_stage 8_route
