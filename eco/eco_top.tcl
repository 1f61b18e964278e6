source flow/common.tcl
read_libraries
read_db $::env(START)
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
aim_at_signoff
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $out/eco_changes.tsv w]

# START STATE
# Each cell's place and each trunk net's wire, to report what the ECO moved.
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set text ""
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
        append text "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax];"
    }
    return $text
}
set start_nets {}
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }
set trunk [trunk_nets]
set trunk_wires {}
foreach net $trunk { dict set trunk_wires [$net getName] [wire_signature $net] }

# FILL
# The fill cells are taken out so that the new cells find free sites, and
# are put back in the finish stage where they still fit.
set fill_list [open $out/eco_fill.tsv w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    lassign [$inst getLocation] x y
    puts $fill_list "[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t[$inst getOrient]"
}
close $fill_list
remove_fillers

global_route -start_incremental

# EDITS
# Written from the patched netlist by the cone comparison: new registers,
# the cells of the changed cones, their connections, and the register inputs
# that take a new cone.
set edits {}
set file [open $::env(EDITS)]
while {[gets $file line] >= 0} {
    lappend edits [split $line \t]
}
close $file

proc cannot_apply {text} {
    error "ECO cannot be applied: $text"
}

set new_insts {}
set new_registers {}
set touched {}
set swept_seed {}

foreach edit $edits {
    lassign $edit kind name master
    switch $kind {
        register {
            if {[$block findInst $name] ne "NULL"} { cannot_apply "register $name exists already" }
            set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
            dict set new_insts $name $inst
            lappend new_registers $inst
        }
        cell {
            set cell_name eco_$name
            if {[$block findInst $cell_name] ne "NULL"} { cannot_apply "cell $cell_name exists already" }
            set cell_master [$db findMaster $master]
            if {$cell_master eq "NULL"} { cannot_apply "no cell $master" }
            dict set new_insts $name [odb::dbInst_create $block $cell_master $cell_name]
        }
    }
}

proc new_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} { cannot_apply "net $name exists already" }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set ::touched $name $net
    return $net
}

# Internal nets of the cones take the prefix of the new cells.
set new_nets {}
foreach edit $edits {
    lassign $edit kind name pin net_name
    if {$kind eq "drive"} {
        set net [new_net eco_$net_name]
        dict set new_nets $net_name $net
        [[dict get $new_insts $name] findITerm $pin] connect $net
    } elseif {$kind eq "output"} {
        set net [new_net $net_name]
        [[dict get $new_insts $name] findITerm $pin] connect $net
    }
}

# A cone input from a port is taken behind the port's input buffer, so that
# the port keeps its single load.
proc resolve {reference} {
    global block new_insts new_nets
    lassign $reference kind name pin
    switch $kind {
        net {
            if {![dict exists $new_nets $name]} { cannot_apply "net $name is driven by no new cell" }
            return [dict get $new_nets $name]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { cannot_apply "no port $name" }
            set net [$bterm getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                    return [[[$iterm getInst] findITerm X] getNet]
                }
            }
            return $net
        }
        pin {
            if {[dict exists $new_insts $name]} {
                set inst [dict get $new_insts $name]
            } else {
                set inst [$block findInst $name]
            }
            if {$inst eq "NULL"} { cannot_apply "no instance $name in the layout" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { cannot_apply "$name/$pin is not connected in the layout" }
            return [$iterm getNet]
        }
    }
    cannot_apply "unknown reference $reference"
}

foreach edit $edits {
    set kind [lindex $edit 0]
    if {$kind eq "connect"} {
        lassign $edit kind name pin
        set net [resolve [lrange $edit 3 end]]
        [[dict get $new_insts $name] findITerm $pin] connect $net
        dict set touched [$net getName] $net
    } elseif {$kind eq "endpoint"} {
        lassign $edit kind name pin
        set net [resolve [lrange $edit 3 end]]
        if {[dict exists $new_insts $name]} {
            set iterm [[dict get $new_insts $name] findITerm $pin]
        } else {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { cannot_apply "no register $name in the layout" }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $iterm disconnect
                dict set touched [$old getName] $old
                lappend swept_seed $old
            }
        }
        $iterm connect $net
        dict set touched [$net getName] $net
    } elseif {$kind eq "removed"} {
        cannot_apply "the patch removes register [lindex $edit 1], which this stage does not handle"
    }
}
puts "eco: [dict size $new_insts] new cells, [llength $new_registers] of them registers"

# SWEEP
# Logic that now drives nothing is removed, back to the registers. Diodes on
# such a net go with it.
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    return [expr {[$inst findITerm SCD] eq "NULL" && [$inst findITerm GATE] eq "NULL" && [$inst findITerm CLK] eq "NULL"}]
}
proc live_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} { incr count }
    }
    return $count
}
set removed {}
set queue $swept_seed
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[catch {$net getName} net_name] || [live_loads $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $antenna_cell} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    if {$driver ne "" && [is_logic $driver]} {
        set dead 1
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [live_loads [$iterm getNet]]} { set dead 0 }
        }
        if {$dead} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
            }
            lappend removed [$driver getName]
            odb::dbInst_destroy $driver
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $net_name
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $removed] cells left dead and removed"
foreach name $removed { puts $report "removed\t$name" }

# CLOCKS
# A new register joins the leaf of its clock's tree that has room under the
# fanout limit and lies nearest to its anchor, and starts at that leaf's
# buffer. A leaf is a net from a tree buffer to the clock pins of registers
# and clock gates alone.
proc clock_of {inst} {
    set iterm [$inst findITerm CLK]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}
proc net_root {net} {
    for {set depth 0} {$depth < 256} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
proc distance {inst point} {
    lassign [$inst getLocation] x y
    lassign $point px py
    return [expr {abs($x - $px) + abs($y - $py)}]
}
# The register's anchor is the mean place of the start registers and blocks
# that its new cones join: those that feed its input cone and those that its
# output reaches through new cells.
proc cone_anchor {inst} {
    set places {}
    foreach {direction first} [list in [[$inst findITerm D] getNet] out [[$inst findITerm Q] getNet]] {
        set queue [list $first]
        set seen {}
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$direction eq "in" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                if {[dict exists $::start_places [$cell getName]]} {
                    if {$direction eq "out" && [is_logic $cell]} continue
                    dict set places [$cell getName] [$cell getLocation]
                } elseif {$cell ne $inst} {
                    foreach next [$cell getITerms] {
                        if {[$next getNet] eq "NULL"} continue
                        if {$direction eq "in" ? [$next isInputSignal] : [$next isOutputSignal]} { lappend queue [$next getNet] }
                    }
                }
            }
        }
    }
    if {![dict size $places]} { cannot_apply "the cones of [$inst getName] join no start cell" }
    set sum_x 0.0
    set sum_y 0.0
    foreach place [dict values $places] {
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    set count [dict size $places]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
foreach edit $edits {
    lassign $edit kind name pin root
    if {$kind ne "clock"} continue
    set inst [dict get $new_insts $name]
    set anchor [cone_anchor $inst]
    set best ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [net_root $net] ne $root} continue
        set driver ""
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
            incr sinks
            if {[[$iterm getMTerm] getName] ne "CLK" || [is_logic [$iterm getInst]]} { set sinks 99 }
        }
        if {$driver eq "" || $sinks >= $cluster_size} continue
        set gap [distance $driver $anchor]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $net] }
    }
    if {$best eq ""} { cannot_apply "no leaf of $root has room for $name" }
    set net [lindex $best 1]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
    set leaf_driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] } }
    $inst setLocation {*}[$leaf_driver getLocation]
    $inst setPlacementStatus PLACED
    puts "eco: $name clocked from [$net getName], [format %.1f [expr {[lindex $best 0] / double($dbu)}]] um from its anchor"
}

# FIRST PLACES
# Each new cell starts at the mean place of the cells it connects to, over a
# few rounds, so that chains of new cells spread between their ends. Nets of
# more than 16 pins (resets, enables) pull nothing.
proc pin_place {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE"} { return "" }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set estimate {}
set floating [lmap inst [dict values $new_insts] { expr {$inst in $new_registers ? [continue] : $inst} }]
foreach inst $floating { dict set estimate [$inst getName] $centre }
for {set round 0} {$round < 30} {incr round} {
    foreach inst $floating {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $estimate [$neighbour getName]]} {
                    lassign [dict get $estimate [$neighbour getName]] x y
                } else {
                    set place [pin_place $other]
                    if {$place eq ""} continue
                    lassign $place x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {!$found} continue
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} { dict set estimate [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach inst $floating {
    lassign [dict get $estimate [$inst getName]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# SCAN
# A new register goes into the chain of its clock behind the nearest flop of
# that chain, and takes the scan enable of a neighbour whose net has room.
set chain_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [clock_of $inst] eq "NULL" || $inst in $new_registers} continue
    dict lappend chain_flops [net_root [clock_of $inst]] $inst
}
foreach inst $new_registers {
    set root [net_root [clock_of $inst]]
    set nearest ""
    foreach flop [dict get $chain_flops $root] {
        if {$flop eq $inst} continue
        set gap [distance $flop [$inst getLocation]]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $flop] }
    }
    set previous [lindex $nearest 1]
    set previous_net [[$previous findITerm Q] getNet]
    set successors {}
    foreach iterm [$previous_net getITerms] {
        if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_buffer_* [[$iterm getInst] getName]])} {
            lappend successors $iterm
        }
    }
    puts "eco: scan [$inst getName] at [$inst getLocation] nearest [$previous getName] at [$previous getLocation]: successors [lmap s $successors {$s getName}]"
    if {[llength $successors] != 1} { cannot_apply "flop [$previous getName] leads to [llength $successors] chain successors" }
    set successor [lindex $successors 0]
    $successor disconnect
    $successor connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $previous_net
    dict set touched [$previous_net getName] $previous_net

    set enable ""
    foreach flop [lsort -command [list apply {{point a b} {
        expr {[distance $a $point] < [distance $b $point] ? -1 : 1}
    }} [$inst getLocation]] [dict get $chain_flops $root]] {
        set net [[$flop findITerm SCE] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] <= $cluster_size} { set enable $net; break }
    }
    if {$enable eq ""} { cannot_apply "no scan enable net with room near [$inst getName]" }
    [$inst findITerm SCE] connect $enable
    dict set touched [$enable getName] $enable
    dict lappend chain_flops $root $inst
    puts "eco: [$inst getName] stitched behind [$previous getName] in the $root chain"
}
global_connect

# PLACEMENT
# Start cells are locked while the new cells are spread among them from their
# first places and then given legal sites.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
global_placement -incremental -density $place_density
detailed_placement

# REPAIR
# Only the new cells and the signal nets that the ECO touched are repaired.
# Start cells, clock nets and all other start nets are held, so that sizes,
# places and the tree stay as they were.
foreach inst $held { set_dont_touch [sta::db_inst_to_sta $inst] }
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[dict exists $start_nets [$net getName]] && (![dict exists $touched [$net getName]] || [$net getSigType] ne "SIGNAL")} {
        lappend held_nets [sta::db_net_to_sta $net]
    }
}
set_dont_touch $held_nets
estimate_parasitics -placement
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
unset_dont_touch $held_nets
foreach inst $held {
    unset_dont_touch [sta::db_inst_to_sta $inst]
    $inst setPlacementStatus PLACED
}
check_placement

# ROUTE
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
        }
    }
}
# Repair may have removed some of the nets touched before it.
dict for {name net} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
run_hook trunk_layers
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt
detailed_route -output_drc $out/reports/eco_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas -report_file $out/reports/eco_antenna.rpt

# CHANGES
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start_places $name]} {
        puts $report "added\t$name\t$master"
        continue
    }
    lassign [dict get $start_places $name] start_master x y orient
    if {$start_master ne $master} { puts $report "resized\t$name\t$start_master\t$master" }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        puts $report "moved\t$name"
        incr moved
    }
}
foreach net [lsort [dict keys $touched]] { puts $report "routed\t$net" }
set trunk_changed 0
foreach net $trunk {
    if {[wire_signature $net] ne [dict get $trunk_wires [$net getName]]} {
        puts $report "trunk_rerouted\t[$net getName]"
        incr trunk_changed
    }
}
close $report
puts "eco: $moved start cells moved, $trunk_changed trunk nets rerouted"
if {$moved} { error "$moved start cells moved" }

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
require_constrained
save_stage 10_eco
