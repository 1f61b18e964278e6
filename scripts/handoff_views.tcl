source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_final"}]
set mode $::env(MODE)
set corner $::env(CORNER)
set name ${level}_${mode}_$corner

# LAYOUT AND PARASITICS
# One corner a session, or a fast view would carry the slow clock-to-output.
# The top reads the partition views that its own sign-off timed.
read_libraries [list $corner]
read_db $out/$stage.odb
read_spef $::env(PARASITICS)

# CONSTRAINTS OF THE MODE
# Each view is written in its own mode, as sign-off times it. The shift modes
# check hold and removal from the resets, which the functional modes cut, and
# the case analysis of each mode leaves only its own arcs. The ports get no
# driving cell, which would count in every arc.
set sdc_no_driver 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# VIEWS
set lib $::env(VIEWS_OUT)/$name.lib
write_timing_model -corner $corner -library_name $name -cell_name $level $lib.new
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF).new
    file rename -force $::env(LEF).new $::env(LEF)
}
file rename -force $lib.new $lib
