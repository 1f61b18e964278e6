source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_final"}]
set mode $::env(MODE)
set corner $::env(CORNER)

# LAYOUT AND PARASITICS
read_libraries [list $corner]
read_def $out/$stage.def
read_spef $::env(PARASITICS)

# CONSTRAINTS AS SIGN-OFF READS THEM
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# WORST PATHS
# The ten worst endpoints of the aged mode, and the same endpoints with the
# aging taken out of the derates.
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set rows {}
foreach end [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] [get_property $end endpoint]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 9]
if {[llength $rows] == 0} { error "no timed path in $mode at $corner" }

set_timing_derate -late -cell_delay 1.05
set sink [open $::env(PATHS).new w]
foreach row $rows {
    lassign $row slack start name endpoint
    set fresh [find_timing_paths -path_delay $delay -to $endpoint -group_path_count 1]
    puts $sink [format "%s %.4f %.4f %s %s" [expr {$delay eq "max" ? "setup" : "hold"}] $slack [get_property [lindex $fresh 0] slack] $start $name]
}
close $sink
file rename -force $::env(PATHS).new $::env(PATHS)
