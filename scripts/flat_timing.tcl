set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set mode $::env(MODE)
set views [expr {[info exists ::env(VIEWS)] && $::env(VIEWS) ne ""}]
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}
set_thread_count $::env(THREADS)

# LIBRARIES
# One corner a session, as sign-off times it. With views the partitions are
# their timing models, as in the top's own sign-off run.
set stdcell [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
define_corners $corner
read_liberty $platform/lib/sg13g2_stdcell_$stdcell.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram.lib
if {$views} {
    read_liberty $::env(VIEWS)/imc_chan_$corner.lib
}

# NETLISTS AND PARASITICS
# Every input must read, so a missing file stops the session.
read_verilog $::env(TOP_NETLIST)
if {!$views} {
    read_verilog $::env(CHAN_NETLIST)
}
link_design -hier imc_top
read_spef $::env(TOP_SPEF)
if {!$views} {
    foreach partition $partitions {
        read_spef -path $partition $::env(CHAN_SPEF)
    }
}

# Tie cells and drivers that nothing reads have no wire to speak of; any other
# driver without parasitics makes the run incomplete.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)/(\S+)$} $line -> cell pin] || $pin in {L_HI L_LO}} continue
    set net [get_nets -of_objects [get_pins $cell/$pin]]
    if {[llength [get_pins -of_objects $net]] > 1} { incr unannotated }
}
puts "drivers without parasitics, tie cells aside: $unannotated"
if {$unannotated && $::env(ROUTED)} { error "$unannotated drivers have no parasitics" }

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE $corner
if {$::env(ROUTED)} {
    set ::clock_tree_built 1
}
read_sdc constraints/imc_top.sdc
if {$::env(ROUTED)} {
    set_propagated_clock [all_clocks]
}

# GROUPS
# Boundary paths are taken through the partitions' pins, which both the flat
# design and the views have: the broadcast and per-frame controls into the
# partitions, the static configuration, and the results out of them. The
# clock crossings are timed in both directions.
proc worst {delay ports args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 500 -endpoint_path_count 1 {*}$args]
    set slacks {}
    foreach path $paths {
        set ends [list [get_property $path startpoint] [get_property $path endpoint]]
        if {!$ports && [llength [get_ports -quiet [lmap end $ends { get_full_name $end }]]]} continue
        lappend slacks [get_property $path slack]
    }
    if {[llength $slacks] == 0} { return "" }
    return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

set inputs {}
set outputs {}
set configuration {}
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        set name [lindex [split [get_full_name $pin] /] end]
        if {$name in {clk rst_n scan_en test_mode} || [string match scan_* $name]} continue
        if {[get_property $pin direction] ne "input"} {
            lappend outputs $pin
        } elseif {[string match cfg_* $name]} {
            lappend configuration $pin
        } else {
            lappend inputs $pin
        }
    }
}
# The port budgets count from the mean clock arrival at the registers, which
# takes in the partitions' registers here and not in the top's own run, so
# paths to and from ports are shown but judged by the top's sign-off.
set groups [list \
    all 1 {} \
    registers 0 {} \
    broadcast 0 [list -through $inputs] \
    configuration 0 [list -through $configuration] \
    out_of_partitions 0 [list -through $outputs] \
    bus_clk_to_clk 0 [list -from [get_clocks bus_clk] -to [get_clocks clk]] \
    clk_to_bus_clk 0 [list -from [get_clocks clk] -to [get_clocks bus_clk]]]

# REPORT
set kind [expr {$views ? "views" : "flat"}]
set negative 0
foreach {group ports arguments} $groups {
    foreach {check delay} {setup max hold min} {
        set slack [worst $delay $ports {*}$arguments]
        if {$slack eq ""} { set slack none }
        puts "figure $kind $mode $corner $group $check $slack"
        if {!$ports && $slack ne "none" && $slack < 0} { incr negative }
    }
}
set report $::env(REPORT_DIR)/${kind}_${mode}_${corner}
report_checks -path_delay max -group_path_count 5 -digits 3 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report.hold.rpt
report_checks -path_delay min -group_path_count 5 -through [concat $inputs $configuration] -digits 3 > $report.boundary_hold.rpt
if {$negative && !$views} { error "$negative negative slacks in $mode at the $corner corner" }
