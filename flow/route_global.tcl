source flow/common.tcl
open_stage 6_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# CAPACITY
# Metal2 and Metal3 carry most pin access, so the global router leaves room
# there for the detailed router.
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# ROUTE
# An overflow stops the stage: detailed routing starts only from a clean route.
global_route -congestion_report_file $out/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
require_constrained
save_stage 7_groute
