source flow/common.tcl
set stage $::env(STAGE)
set corner $::env(SIGNOFF_ROLE)
open_stage $stage [list $corner]
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -for_timing
set report $out/reports/${stage}_$::env(SIGNOFF_MODE)_$corner

report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 3 > $report.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} -digits 3 > $report.hold.rpt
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
