source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_final"}]
set mode $::env(MODE)
set corner $::env(CORNER)

# LAYOUT AND PARASITICS
# The whole final top with the hand-off's SPEF of the corner, timed through
# the partition views of its sign-off.
read_libraries [list $corner]
read_def $out/$stage.def
read_spef $::env(PARASITICS)

# CONSTRAINTS AS SIGN-OFF READS THEM
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# CHECK KINDS
# The kind of check that ends a path, named as sign-off names its slack
# items, from the timer's own report of the path. The library pin decides the
# kind, so each is asked once. A path that only set_max_delay bounds counts
# as setup.
set kinds {}
proc check_kind {side port pin delay} {
    global kinds
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} {
        return [expr {$delay eq "max" ? "output_setup" : "output_hold"}]
    }
    set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]/$delay
    if {[dict exists $kinds $key]} { return [dict get $kinds $key] }
    # The capture of a report runs its body at the global level.
    set ::report_command [list report_checks -path_delay $delay $side $port -to $pin]
    uplevel #0 { with_output_to_variable ::report_text { eval $::report_command } }
    if {![regexp {library (setup|hold|recovery|removal) time} $::report_text -> kind]} {
        if {[regexp {clock gating (setup|hold) time} $::report_text]} {
            set kind gating
        } elseif {[regexp {\smax_delay\s} $::report_text]} {
            set kind setup
        } else {
            error "no check kind at $name:\n$::report_text"
        }
    }
    dict set kinds $key $kind
    return $kind
}

# PORT SLACKS
# Every endpoint from each input and the output itself, with the worst slack
# of each kind of check.
set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
}
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} check {setup hold} {
        # A report of the timer's deletes the path ends that it found before.
        set ends [lmap end [find_timing_paths $side $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
            list [get_property $end endpoint] [get_property $end slack]
        }]
        set worst {}
        foreach end $ends {
            lassign $end pin slack
            set kind [check_kind $side $port $pin $delay]
            if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} { dict set worst $kind $slack }
        }
        if {![dict size $worst]} { dict set worst none none }
        dict for {kind slack} $worst {
            puts "reference $mode $corner $name $check $kind [expr {$slack eq "none" ? "none" : [format %.4f $slack]}]"
        }
    }
    incr count
}
if {!$count} { error "no ports timed" }
