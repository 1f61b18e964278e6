source flow/common.tcl

# RC CORNERS
# Once the two corners have different wire values, the global-route estimate
# reads both far heavier than the same values alone (0.69 ns on one path in
# run 36), while the placement estimate does not. Both corners therefore take
# max RC here, which leaves the fast corner's hold a little optimistic.
if {[info exists rc_corners]} {
    set rc_corners [list slow [dict get $rc_corners slow] fast [dict get $rc_corners slow]]
}
open_stage 6_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
aim_at_signoff
set block [ord::get_db_block]

# PARTITION ANTENNAS
# The partition's abstract does not tell the whole antenna story of a net that
# crosses its edge, so the check can pass here and the GDS still break the
# rule. A diode goes beside every partition input, and beside every gate that a
# partition output drives, before any wire is laid.
if {[info exists partitions]} {
    set diode [[ord::get_db] findMaster $antenna_cell]
    set diodes 0
    foreach name $partitions {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                set targets [list $iterm]
            } else {
                set targets [lmap load [$net getITerms] { expr {[$load isInputSignal] && [$load getInst] ne [$iterm getInst] ? $load : [continue]} }]
            }
            foreach target $targets {
                lassign [$target getAvgXY] found x y
                if {!$found} { lassign [[$target getInst] getLocation] x y }
                set cell [odb::dbInst_create $block $diode partition_diode_$diodes]
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                [$cell findITerm A] connect $net
                incr diodes
            }
        }
    }
    puts "partition diodes: $diodes"
    global_connect
    detailed_placement
}

# TRUNK LAYERS
set trunk [trunk_nets]
run_hook trunk_layers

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
run_hook repair_options
global_route -start_incremental
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
if {[info exists recover_power]} { repair_timing -recover_power $recover_power -setup_margin $setup_margin }
repair_timing -hold -hold_margin $hold_margin
pad_trunk_cells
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
