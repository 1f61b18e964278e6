# One mode and one corner a session, as sign-off times them.
source flow/common.tcl
set stage $::env(STAGE)
set corner $::env(SIGNOFF_ROLE)
open_stage $stage [list $corner]
plan_sram_advance
if {$stage in {7_groute}} {
    estimate_parasitics -global_routing
} elseif {$stage in {8_route 9_final}} {
    extract_parasitics -ext_model_file [corner_rules $corner] -for_timing
} else {
    estimate_parasitics -placement
}
set report $out/reports/${stage}_$::env(SIGNOFF_MODE)_$corner

report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 3 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.rpt
with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
}
puts $summary
set file [open $report.summary.rpt w]
puts $file $summary
close $file
