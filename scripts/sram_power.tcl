set power_dir $::env(SIGNOFF_POWER)
set out_dir $::env(OUT)
file mkdir $out_dir

# SIGN-OFF'S INPUTS
# The session reads exactly what sign-off's own power script names: its
# Liberty copies, the exported database, the typical parasitics and the
# workload's activity.
set script [file join $power_dir power.tcl]
if {![file exists $script]} { error "no power script $script" }
namespace eval ::so {}
set handle [open $script]
foreach line [split [read $handle] \n] {
    if {[regexp {^set ::so::(here|libs|odb|spef|annotate) } $line]} { eval $line }
}
close $handle
foreach name {here libs odb spef annotate} {
    if {![info exists ::so::$name]} { error "$script names no $name" }
}

# Inputs under the folder that sign-off wrote the script in are read from
# the folder given, which may be a copy of it.
set written [file dirname $::so::here]/
set given [file dirname [file normalize $power_dir]]/
foreach name {libs odb spef annotate} {
    set ::so::$name [string map [list $written $given] [set ::so::$name]]
}
puts "SRAM SESSION inputs: $::so::odb $::so::spef $::so::annotate"

foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source [file join $power_dir ports.sdc]
source $::so::annotate

# MACROS
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {![llength $macros]} { error "no SRAM macro in $::so::odb" }
set names {}
foreach inst $macros { lappend names [string map {\\ {}} [get_full_name $inst]] }

# ARCS OF THE MACROS
# The timer's debug output gives each pin's energy, condition, duty and
# power. It covers the whole level, so only the macros' sections are kept.
set debug_file [file join $out_dir debug.txt]
sta::set_debug power 2
sta::redirect_file_begin $debug_file
report_power -instances $macros -digits 6
sta::redirect_file_end
sta::set_debug power 0

set in [open $debug_file]
set out [open [file join $out_dir arcs.txt] w]
set keep 0
while {[gets $in line] >= 0} {
    if {[regexp {^power: find power (\S+)$} $line -> name]} {
        set keep [expr {[string map {\\ {}} $name] in $names}]
    } elseif {![string match "power:*" $line]} {
        set keep 1
    }
    if {$keep} { puts $out $line }
}
close $in
close $out
file delete $debug_file

# POWER AND ACTIVITY OF EACH MACRO
set table [open [file join $out_dir macros.tsv] w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins [open [file join $out_dir pins.tsv] w]
puts $pins "instance\tpin\tdensity_per_s\tduty\torigin"
foreach inst $macros name $names {
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        puts $pins [join [list $name [get_property $pin lib_pin_name] {*}[get_property $pin activity]] \t]
    }
}
close $table
close $pins
puts "SRAM SESSION [llength $macros] macros"
