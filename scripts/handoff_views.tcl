source flow/common.tcl
set corner $::env(CORNER)
set aged $::env(AGED)
set name [expr {$aged ? "${level}_${corner}_aged" : "${level}_$corner"}]

# LAYOUT AND PARASITICS
# One corner a session, or a fast view would carry the slow clock-to-output.
# The top reads the partition views that its own sign-off timed.
read_libraries [list $corner]
read_db $out/9_final.odb
read_spef $::env(PARASITICS)

# CONSTRAINTS
# The flow's union of the modes keeps the scan arcs in the view, and the
# ports get no driving cell, which would count in every arc. The aged view
# takes the SDC's aging for its corner role. The fresh one puts the late cell
# derate back to the 5% of OCV.
set sdc_no_driver 1
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
if {!$aged} {
    set_timing_derate -late -cell_delay 1.05
}

# VIEWS
set lib $::env(VIEWS_OUT)/$name.lib
write_timing_model -corner $corner -library_name $name -cell_name $level $lib.new
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF).new
    file rename -force $::env(LEF).new $::env(LEF)
}
file rename -force $lib.new $lib
