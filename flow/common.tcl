set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set_thread_count $::env(THREADS)
source flow/$level.tcl

# LIBRARIES
# Two corners: slow for setup and fast for hold. The timing views of the
# partition are written one corner a session, so each file holds one corner.
proc read_libraries {{corners {slow fast}}} {
    global platform sram_dir sram_cell level
    define_corners {*}$corners
    foreach corner $corners {
        set stdcell [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
        set sram [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
        read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$stdcell.lib
        read_liberty -corner $corner $sram_dir/lib/${sram_cell}_$sram.lib
        if {$level eq "imc_top"} {
            read_liberty -corner $corner $::env(CHAN_VIEWS)/imc_chan_$corner.lib
        }
    }
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram_cell.lef
    if {$level eq "imc_top"} {
        read_lef $::env(CHAN_VIEWS)/imc_chan.lef
    }
}

proc read_constraints {} {
    global platform level
    read_sdc constraints/$level.sdc
    source $platform/setRC.tcl
}

# HOOKS
# Steps that only the layout tool in use offers live beside its make include.
# A stage runs them where they are given and goes on without them otherwise.
proc run_hook {name} {
    if {![info exists ::env(HOOKS)]} return
    set file $::env(HOOKS)/$name.tcl
    if {[file exists $file]} { uplevel #0 [list source $file] }
}

# REPAIR AIM
# Sign-off extracts the slow corner with 12% more wire capacitance than the
# flow's rules, and read the worst routed paths of the partition about 6%
# slower than the flow did (run 11). The repair stages therefore raise the
# late derates by that much. Reports and timing views keep the SDC's own.
proc aim_at_signoff {} {
    global late_cell_derate late_net_derate
    set_timing_derate -late -cell_delay $late_cell_derate
    set_timing_derate -late -net_delay $late_net_derate
}

# CHECKPOINTS
# Behind the clock tree the SDC takes its port delays from the tree's mean
# arrival, so it must know that the tree is built before it is read.
proc open_stage {stage {corners {slow fast}}} {
    global out
    set ::clock_tree_built [expr {$stage ni {2_floorplan 3_grid 4_gplace 5_place}}]
    read_libraries $corners
    read_db $out/$stage.odb
    read_constraints
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
}

proc save_stage {stage} {
    global out
    write_db $out/$stage.odb
    write_def $out/$stage.def
}

# CONSTRAINT CHECK
# Every endpoint must be timed, in the flow's own union of the modes. An
# endpoint that only an asynchronous input reaches is bounded by its
# set_max_delay and has no hold check, which check_setup counts as open.
proc require_constrained {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks }
    set open {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> pin]} continue
        set endpoint [get_pins -quiet $pin]
        if {$endpoint eq ""} { set endpoint [get_ports -quiet $pin] }
        # An input port that drives nothing (unused address bits) starts no path.
        if {[get_ports -quiet $pin] ne "" && [get_property $endpoint direction] eq "input"} continue
        with_output_to_variable path { report_checks -path_delay max -to $endpoint }
        if {[regexp {max_delay} $path]} continue
        lappend open $pin
    }
    if {[llength $open] || [regexp -line {^Warning: There are \d+ (unclocked|generated)} $text]} {
        puts $text
        error "[llength $open] unconstrained endpoints or unclocked registers"
    }
}

# CLOCK TRUNK
# A trunk net is a clock net that drives no register and no SRAM, so every
# level of the tree above the leaves. At the top the trunk goes on into the
# partitions' clock pins, where their own trunks begin.
proc trunk_nets {} {
    set leaves {}
    foreach pin [all_registers -clock_pins] { dict set leaves [[sta::sta_to_db_pin $pin] getName] 1 }
    set partition_insts [expr {[info exists ::partitions] ? $::partitions : {}}]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst getName] in $partition_insts} continue
            if {[[$inst getMaster] isBlock] || [dict exists $leaves [$iterm getName]]} { set leaf 1; break }
        }
        if {!$leaf} { lappend found $net }
    }
    return $found
}

# The trunk's wires keep twice the spacing, and a cell on the trunk with close
# neighbours left its router no room for the vias above its pins (a Metal3
# detour in run 14). Its neighbours are kept a few sites away.
proc pad_trunk_cells {} {
    set insts {}
    foreach net [trunk_nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} { dict set insts [$inst getName] [sta::db_inst_to_sta $inst] }
        }
    }
    set_placement_padding -instances [dict values $insts] -left $::trunk_padding -right $::trunk_padding
    puts "trunk cells padded: [dict size $insts]"
}

# SUPPLY CHECK
proc require_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} { error "$open supply pins are unconnected" }
}

# MACRO CHECK
# Macros must lie inside the core, on the placement grid, and apart.
proc require_legal_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        set grid [[$block getTech] getManufacturingGrid]
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The one macro inside a named instance of the RTL.
proc find_macro {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && ([$inst getName] eq $prefix || [string first "$prefix." [$inst getName]] == 0)} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} { error "expected one macro in $prefix, found [llength $found]" }
    return [lindex $found 0]
}
