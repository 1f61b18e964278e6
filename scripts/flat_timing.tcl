set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set mode $::env(MODE)
set views [expr {[info exists ::env(VIEWS)] && $::env(VIEWS) ne ""}]
set kind [expr {$views ? "views" : "flat"}]
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}

# LIBRARIES
# One corner a session, as sign-off times it. With views the partitions are
# their timing models, as in the top's own sign-off run.
set stdcell [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
define_corners $corner
read_liberty $platform/lib/sg13g2_stdcell_$stdcell.lib
foreach cell {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${cell}_$sram.lib
}
if {$views} {
    read_liberty $::env(VIEWS)/imc_chan_$corner.lib
}

# NETLISTS AND PARASITICS
# The SPEF files are those of the RC corner that goes with this corner.
read_verilog $::env(TOP_NETLIST)
if {!$views} {
    read_verilog $::env(CHAN_NETLIST)
}
link_design imc_top
read_spef $::env(TOP_SPEF)
if {!$views} {
    foreach partition $partitions {
        read_spef -path $partition $::env(CHAN_SPEF)
    }
}
puts "parasitics $::env(TOP_SPEF)[expr {$views ? "" : " $::env(CHAN_SPEF)"}]"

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
# SDC names another copy of the top's constraints, for a failing case.
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/imc_top.sdc"}]
if {$::env(ROUTED)} {
    set_propagated_clock [all_clocks]
}
# The output loads that the SDC sets are timed only once the top's parasitics
# are read again.
read_spef $::env(TOP_SPEF)

# PATHS
# Paths start at a register and end at a timing check inside the chip, so
# that no port budget enters. The ends are the timer's own list of checked
# pins without the top-level ports: the data and asynchronous pins of
# registers and SRAMs, the enables of the integrated clock gates, which
# all_registers does not list, and with views the partitions' inputs.
# With views a partition is a timing model that all_registers does not list,
# so its clock pin starts paths.
set inputs {}
set outputs {}
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        if {[get_full_name $pin] eq "$partition/clk"} continue
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
}
set starts [all_registers -clock_pins]
set ends {}
foreach pin [sta::endpoints] {
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
        lappend ends $pin
    }
}
if {$views} {
    lappend starts {*}[get_pins u_chan*/clk]
    lappend ends {*}$inputs
}

# The ends by kind, so that a run shows which checks it reached.
set register_ends [dict create]
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
    dict set register_ends [get_full_name $pin] 1
}
# Each end that is no register's is given the clocks that reach its cell's
# inputs: a clock gate's CLK, a partition model's clk.
set kinds [dict create]
set other_ends [dict create]
foreach pin $ends {
    if {[dict exists $register_ends [get_full_name $pin]]} {
        dict incr kinds register
        continue
    }
    set cell [get_cells -of_objects $pin]
    dict incr kinds "[get_property $cell ref_name]/[get_property $pin lib_pin_name]"
    set name [get_full_name $cell]
    if {![info exists cell_clocks($name)]} {
        set cell_clocks($name) {}
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            foreach clock [get_property $input clocks] {
                lappend cell_clocks($name) [get_name $clock]
            }
        }
        set cell_clocks($name) [lsort -unique $cell_clocks($name)]
    }
    foreach clock $cell_clocks($name) {
        dict lappend other_ends $clock $pin
    }
}
foreach end_kind [lsort [dict keys $kinds]] {
    puts "ends $end_kind [dict get $kinds $end_kind]"
}

# The starts and ends of each clock crossing: every check that the capturing
# clock times, clock-gate enables included. With views the partitions' clock
# pins start clk paths too.
foreach clock {clk bus_clk} {
    set captured($clock) [concat [all_registers -clock $clock -data_pins] [all_registers -clock $clock -async_pins]]
    if {[dict exists $other_ends $clock]} {
        lappend captured($clock) {*}[dict get $other_ends $clock]
    }
}
set clk_starts [all_registers -clock clk -clock_pins]
if {$views} {
    lappend clk_starts {*}[get_pins u_chan*/clk]
}
set bus_clk_starts [all_registers -clock bus_clk -clock_pins]

# Each path group gives its worst path. Setup stands for every late check
# (recovery too) and hold for every early one, as in sign-off's figures.
# With -capture CLOCK the worst path must be one that CLOCK captures.
proc worst {group check args} {
    global kind mode corner
    set delay [dict get {setup max hold min} $check]
    set capture ""
    if {[lindex $args 0] eq "-capture"} {
        set capture [lindex $args 1]
        set args [lrange $args 2 end]
    }
    set found ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set role [$path check_role]
        set clock [$path target_clk]
        if {$capture ne "" && ($clock eq "NULL" || [get_name $clock] ne $capture)} {
            error "$group $check: a path to [get_full_name [get_property $path endpoint]] is not captured by $capture"
        }
        set slack [get_property $path slack]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $role]
        }
    }
    if {$found eq ""} {
        puts "figure $kind $mode $corner $group $check none"
        return
    }
    lassign $found slack start end role
    puts "figure $kind $mode $corner $group $check [format %.4f $slack]"
    puts "path $kind $mode $corner $group $check $role $start $end"
}

# INSIDE THE PARTITIONS
if {!$views} {
    foreach partition $partitions {
        set cells [get_cells $partition/*]
        foreach check {setup hold} {
            worst inside_$partition $check -from $cells -to $cells
        }
    }
}

# ACROSS THE PARTITION EDGE
# Into the partitions: the broadcast with the per-frame controls, the static
# configuration, and reset and scan. Out of them: results and status.
set configuration {}
set controls {}
set broadcast {}
foreach pin $inputs {
    set name [lindex [split [get_full_name $pin] /] end]
    if {[string match cfg_* $name]} {
        lappend configuration $pin
    } elseif {$name in {rst_n scan_en test_mode} || [string match scan_in* $name]} {
        lappend controls $pin
    } else {
        lappend broadcast $pin
    }
}
foreach check {setup hold} {
    worst broadcast $check -from $starts -through $broadcast -to $ends
    worst configuration $check -from $starts -through $configuration -to $ends
    worst reset_and_scan $check -from $starts -through $controls -to $ends
    worst out_of_partitions $check -from $starts -through $outputs -to $ends
}

# CLOCK CROSSINGS
# Every check that the other clock captures, clock-gate enables included.
foreach check {setup hold} {
    worst bus_clk_to_clk $check -capture clk -from $bus_clk_starts -to $captured(clk)
    worst clk_to_bus_clk $check -capture bus_clk -from $clk_starts -to $captured(bus_clk)
}

# REPORTS
set report $::env(REPORT_DIR)/${kind}_${mode}_${corner}
foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -group_path_count 3 -from $starts -through [concat $inputs $outputs] -to $ends \
        -format full_clock_expanded -digits 4 > $report.boundary_$check.rpt
    if {!$views} {
        set cells [get_cells u_chan0/*]
        report_checks -path_delay $delay -group_path_count 3 -from $cells -to $cells \
            -format full_clock_expanded -digits 4 > $report.inside_$check.rpt
    }
}
