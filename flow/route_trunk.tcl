source flow/common.tcl
open_stage 8_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TRUNK REPAIR
# Where a pin is crowded, the router writes the trunk's wire at default width
# and reports it as taper (DRT-9919). Each such trunk net is routed again with
# the signal wires near its narrow wire cleared, over a wider area each round.
set trunk [trunk_nets]
run_hook trunk_layers
for {set round 1} {$round <= $trunk_repair_rounds} {incr round} {
    set offenders [off_rule_trunk_wires $trunk]
    puts "trunk repair round $round: [llength $offenders] wires off the trunk rule"
    if {[llength $offenders] == 0} break

    set clearance [expr {round($trunk_clearance * $round * $dbu)}]
    set boxes {}
    set reroute {}
    foreach offender $offenders {
        lassign $offender net x0 y0 x1 y1
        dict set reroute [$net getName] $net
        lappend boxes [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]

        # From the second round on, a trunk net that starts at a port gets the
        # whole corridor from its pin to its cells cleared, since the way out of
        # the pin may be blocked beyond the narrow wire itself.
        if {$round > 1 && [llength [$net getBTerms]]} {
            set box [$net getTermBBox]
            lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        if {[wire_meets_boxes [$net getWire] $boxes]} { dict set reroute [$net getName] $net }
    }
    puts "trunk repair round $round: [dict size $reroute] nets routed again"

    global_route -start_incremental
    foreach net [dict values $reroute] {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $out/reports/trunk_drc_$round.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer [lindex [split $signal_layers -] 1]
}
set offenders [off_rule_trunk_wires $trunk]
if {[llength $offenders]} {
    foreach offender $offenders { puts "off rule: [[lindex $offender 0] getName] [lrange $offender 1 end]" }
    error "[llength $offenders] trunk wires are off the trunk rule after $trunk_repair_rounds rounds"
}

# CHECKS
check_antennas -report_file $out/reports/trunk_antenna.rpt
require_constrained
save_stage 8_trunk
