source flow/common.tcl
set stage $::env(STAGE)
set report_dir $::env(POWER_DIR)

# OpenROAD cannot read the layout tool's database, so it reads the stage's DEF.
if {[info exists ::env(FROM_DEF)]} {
    read_libraries typ
    read_def $out/$stage.def
    read_constraints
    if {$stage ni {2_floorplan 3_grid 4_gplace 5_place}} { set_propagated_clock [all_clocks] }
} else {
    open_stage $stage typ
}

# PARASITICS
# A routed level is read with its nominal extraction, which the typical corner
# pairs with. Earlier stages estimate their wires, from the global route where
# the database holds one, since a DEF does not.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} elseif {$stage in {7_groute 8_route 8_trunk} && ![info exists ::env(FROM_DEF)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ACTIVITY
# The simulator writes the toggles of nets, and every pin of a net gets its
# net's figures. The clock port keeps the period of its clock.
set activity [dict create]
set table [open $::env(NET_ACTIVITY)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name density duty
    dict set activity $name [list [expr {$density * 1e-9}] $duty]
}
close $table

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set annotated 0
set missing {}
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $activity $name]} {
        lappend missing $name
        continue
    }
    lassign [dict get $activity $name] density duty
    set pins [get_pins -of_objects $net]
    if {[llength $pins]} {
        set_power_activity -pins $pins -density $density -duty $duty
        incr annotated
    }
}
foreach port [all_inputs] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {$name in $clock_ports || ![dict exists $activity $name]} continue
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
}
puts "activity: $annotated nets annotated, [llength $missing] without a figure ([lrange $missing 0 4])"
report_activity_annotation

# POWER
report_power
report_power -format json -digits 8 > $report_dir/groups.json
report_power -instances [get_cells *] -format json -digits 8 > $report_dir/instances.json

# INSTANCE TABLE
# The table takes the form of sign-off's, so that the same breakdown reads it.
set masters [dict create]
foreach instance [get_cells *] {
    dict set masters [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name]
}
set file [open $report_dir/instances.json]
set text [read $file]
close $file
set out [open $report_dir/instances.tsv w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pattern {\{\s*"name":\s*"([^"]*)",\s*"internal":\s*(\S+),\s*"switching":\s*(\S+),\s*"leakage":\s*(\S+),\s*"total":\s*(\S+)\s*\}}
set rows 0
foreach {match name internal switching leakage total} [regexp -all -inline $pattern $text] {
    set name [string map {\\ {}} $name]
    set cell [dict get $masters $name]
    puts $out [join [list $name $cell $internal $switching $leakage $total] "\t"]
    incr rows
}
close $out
if {$rows != [dict size $masters]} {
    error "$rows rows written for [dict size $masters] instances"
}

# GROUP FIGURES
# A hardened partition counts with its own sign-off figure, as at sign-off.
set partition_mw 0.0
if {[info exists ::env(PARTITION_REPORT)]} {
    set file [open $::env(PARTITION_REPORT)]
    set report [read $file]
    close $file
    if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $report match partition_mw]} {
        error "no power_mw in $::env(PARTITION_REPORT)"
    }
    set partitions [llength [get_cells -filter "ref_name == imc_chan" *]]
    set partition_mw [expr {$partitions * $partition_mw}]
}
set file [open $report_dir/groups.json]
set text [read $file]
close $file
set figures {}
foreach {group key} {Total power_mw Sequential sequential_power_mw Combinational combinational_power_mw
                     Clock clock_power_mw Macro macro_power_mw Pad pad_power_mw} {
    set pattern [format {"%s":\s*\{[^\}]*"total":\s*([0-9.eE+-]+)} $group]
    if {![regexp $pattern $text match watts]} {
        error "no $group group in the power report"
    }
    set milliwatts [expr {$watts * 1e3}]
    if {$group in {Total Macro}} {
        set milliwatts [expr {$milliwatts + $partition_mw}]
    }
    lappend figures "  \"$key\": $milliwatts"
    if {$group eq "Total"} { set total_mw $milliwatts }
}
set out [open $report_dir/totals.json w]
puts $out "{"
puts $out [join $figures ",\n"]
puts $out "}"
close $out
puts "power: [format %.3f $total_mw] mW"
