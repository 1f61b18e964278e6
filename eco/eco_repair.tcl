source flow/common.tcl
open_stage 10_eco
set_routing_layers -signal $signal_layers -clock $clock_layers
aim_at_signoff
set_max_transition $repair_slew_limit [current_design]
set block [ord::get_db_block]

# HELD LOGIC
# Timing is repaired on extracted wires, but only on the cells that the ECO
# added and on their signal nets. Every start cell is locked in its place and
# held with every clock net and every other start net.
set added {}
set file [open $out/eco_changes.tsv]
while {[gets $file line] >= 0} {
    lassign [split $line \t] kind name
    if {$kind eq "added"} { dict set added $name 1 }
}
close $file
set free_nets {}
set held_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set free_nets [$net getName] 1 }
        }
    } elseif {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend held_insts [sta::db_inst_to_sta $inst]
        $inst setPlacementStatus LOCKED
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $free_nets [$net getName]]} { lappend held_nets [sta::db_net_to_sta $net] }
}
set_dont_touch $held_insts
set_dont_touch $held_nets

# REPAIR
set trunk [trunk_nets]
run_hook trunk_layers
run_hook route_repair
unset_dont_touch $held_nets
unset_dont_touch $held_insts
foreach inst $held_insts { [sta::sta_to_db_inst $inst] setPlacementStatus PLACED }

check_antennas -report_file $out/reports/eco_repair_antenna.rpt
require_constrained
save_stage 11_eco_repair
