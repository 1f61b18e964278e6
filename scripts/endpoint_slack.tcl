# Worst setup path (hold with PATH_DELAY=min) of every endpoint below a slack
# bound, as start, end and slack in a table, in one mode and corner as
# sign-off times them.
source flow/common.tcl
set stage $::env(STAGE)
set corner $::env(SIGNOFF_ROLE)
open_stage $stage [list $corner]
if {$stage in {7_groute}} {
    estimate_parasitics -global_routing
} elseif {$stage in {8_route 9_final}} {
    extract_parasitics -ext_model_file [corner_rules $corner] -for_timing
} else {
    estimate_parasitics -placement
}

set delay max
if {[info exists ::env(PATH_DELAY)]} { set delay $::env(PATH_DELAY) }
set paths [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 -slack_max $::env(SLACK_BOUND)]
set file [open $::env(TABLE) w]
puts $file "slack\tstart\tend"
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $file [format "%.3f\t%s\t%s" [get_property $path slack] $start $end]
}
close $file
puts "endpoints: [llength $paths]"
