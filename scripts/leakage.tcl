source flow/common.tcl
set database $::env(DATABASE)
set report_file $::env(REPORT)
# A hardened partition's master, whose instances count at its own report.
set partition_master [expr {[info exists ::env(PARTITION_MASTER)] ? $::env(PARTITION_MASTER) : "imc_chan"}]

# DATABASE
if {![file exists $database]} { error "no database $database" }
read_db $database
set block [ord::get_db_block]

# SLOW CORNER LIBERTY
# Every macro other than a hardened partition is an SRAM of the kit, and each
# one needs its own slow Liberty. A cell without Liberty would add no leakage.
set liberty_files [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set sram_masters {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {$master eq $partition_master} continue
    if {[[[$block getDb] findMaster $master] isBlock]} {
        lappend sram_masters $master
        lappend liberty_files $sram_dir/lib/${master}_slow_1p08V_125C.lib
    }
}
foreach file $liberty_files {
    if {![file exists $file]} { error "no Liberty $file" }
    read_liberty $file
}

# INSTANCE CLASSES
set classes [dict create sram {} stdcell {} partition {}]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master eq $partition_master} {
        dict lappend classes partition $cell
    } elseif {[get_property $cell liberty_cell] eq ""} {
        error "[get_full_name $cell] ($master) has no Liberty cell"
    } elseif {$master in $sram_masters} {
        dict lappend classes sram $cell
    } else {
        dict lappend classes stdcell $cell
    }
}

# LEAKAGE BY CLASS
# The kit's cells give their leakage by state, which the timer weighs with
# the state probabilities of its default activity.
proc class_leakage {cells} {
    if {![llength $cells]} { return 0.0 }
    with_output_to_variable text { report_power -instances $cells -format json -digits 10 }
    set watts 0.0
    set rows 0
    foreach {match leakage} [regexp -all -inline {"leakage":\s*([0-9.eE+-]+)} $text] {
        set watts [expr {$watts + $leakage}]
        incr rows
    }
    if {$rows != [llength $cells]} { error "$rows power rows for [llength $cells] instances" }
    return $watts
}

set lines {}
set total_uw 0.0
foreach class {sram stdcell} {
    set cells [dict get $classes $class]
    set microwatts [expr {[class_leakage $cells] * 1e6}]
    set total_uw [expr {$total_uw + $microwatts}]
    lappend lines [format "leakage %s: %.3f uW in %d instances" $class $microwatts [llength $cells]]
}

# The whole level must match the timer's own total, which also counts any
# cell left out of both classes.
with_output_to_variable text { report_power -format json -digits 10 }
if {![regexp {"Total":\s*\{[^\}]*"leakage":\s*([0-9.eE+-]+)} $text match level_watts]} {
    error "no leakage in the power report"
}
if {abs($level_watts * 1e6 - $total_uw) > 1e-3 * $total_uw} {
    error [format "classes add to %.3f uW, the level reports %.3f uW" $total_uw [expr {$level_watts * 1e6}]]
}

# PARTITIONS
# A hardened partition counts with the leakage of its own final netlist.
set partitions [llength [dict get $classes partition]]
if {$partitions} {
    set file [open $::env(PARTITION_REPORT)]
    set partition_text [read $file]
    close $file
    if {![regexp -line {^leakage total: ([0-9.]+) uW} $partition_text match partition_uw]} {
        error "no total in $::env(PARTITION_REPORT)"
    }
    set partitions_uw [expr {$partitions * $partition_uw}]
    set total_uw [expr {$total_uw + $partitions_uw}]
    lappend lines [format "leakage partitions: %.3f uW in %d instances of %.3f uW" $partitions_uw $partitions $partition_uw]
}
lappend lines [format "leakage total: %.3f uW" $total_uw]

set out [open $report_file w]
puts $out "$level $database at 1.08 V and 125 C"
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
