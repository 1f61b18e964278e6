source flow/common.tcl
read_libraries
read_db $::env(START)
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out/eco_changes.tsv w]

# START STATE
# Each cell's master and place, each net's wire length and each trunk net's
# wire, to report what the change touched.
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
proc wire_length {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_length 0
set start_signatures {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    incr start_length [wire_length $net]
    dict set start_signatures [$net getName] [wire_signature $net]
}
set trunk [trunk_nets]

global_route -start_incremental

# MAP
# One connection per line: a cell pin and the net it joins, given as a net
# that the change creates or as the net on a pin of the start layout. Every
# reference is resolved on the start layout before anything is changed.
proc cannot_apply {text} {
    error "ECO cannot be applied: $text"
}
set connections {}
set stand_ins {}
set used_spares {}
set file [open $::env(MAP)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split $line \t]
    lassign $fields name pin kind
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { cannot_apply "no cell $name" }
    set iterm [expr {$kind eq "register" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm eq "NULL" && $kind ne "register"} { cannot_apply "no pin $name/$pin" }
    switch $kind {
        new {
            set target [list new [lindex $fields 3]]
        }
        register {
            # A spare flop that stands for a register of the patched RTL.
            if {![string match spare_*_sdfrbpq_* $name]} { cannot_apply "$name is no spare flop" }
            dict set stand_ins [lindex $fields 3] $name
            dict set used_spares $name [[$inst getMaster] getName]
            continue
        }
        pin {
            lassign [lrange $fields 3 4] source_name source_pin
            set source [$block findInst $source_name]
            if {$source eq "NULL" || [$source findITerm $source_pin] eq "NULL"} { cannot_apply "no pin $source_name/$source_pin" }
            set net [[$source findITerm $source_pin] getNet]
            if {$net eq "NULL"} { cannot_apply "$source_name/$source_pin is not connected" }
            set target [list net $net]
        }
        default { cannot_apply "unknown reference in '$line'" }
    }
    lappend connections [list $inst $iterm $target]
}
close $file

# A spare pin may only leave its tie net or take an unconnected output. Any
# other pin is an endpoint of the change and must be a start cell's input.
set touched {}
foreach connection $connections {
    lassign $connection inst iterm target
    set name [$inst getName]
    set net [$iterm getNet]
    if {[string match spare_* $name]} {
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { cannot_apply "$name/[[$iterm getMTerm] getName] drives [$net getName] already" }
        } elseif {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
            cannot_apply "$name/[[$iterm getMTerm] getName] is not on a spare tie net"
        }
        dict set used_spares $name [[$inst getMaster] getName]
    } elseif {![$iterm isInputSignal] || [$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] ne "D"} {
        cannot_apply "$name/[[$iterm getMTerm] getName] is not a data input of a start cell"
    }
}

# EDITS
set new_nets {}
set lost_pins {}
foreach connection $connections {
    lassign $connection inst iterm target
    lassign $target kind value
    if {$kind eq "new"} {
        if {![dict exists $new_nets $value]} {
            if {[$block findNet $value] ne "NULL"} { cannot_apply "net $value exists already" }
            dict set new_nets $value [odb::dbNet_create $block $value]
        }
        set net [dict get $new_nets $value]
    } else {
        set net $value
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
        dict set lost_pins [$old getName] 1
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    puts $report "connected\t[$inst getName]/[[$iterm getMTerm] getName]\t[$net getName]\t[expr {$old eq "NULL" ? "-" : [$old getName]}]"
}

foreach name [dict keys $used_spares] { puts $report "spare\t$name\t[dict get $used_spares $name]" }

# ENDPOINTS
# The cone comparison gives the register inputs whose function changes. The
# fan-in cone of each must now hold a used spare, and every cell that the map
# connects must lie in one of those cones.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}]
}
set cone_cells {}
set file [open $::env(ENDPOINTS)]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name pin
    if {[dict exists $stand_ins $name]} {
        puts "eco: register $name is [dict get $stand_ins $name]"
        set name [dict get $stand_ins $name]
        # The spare flop has its clock and reset from the start.
        if {$pin in {CLK RESET_B}} {
            set net [[[$block findInst $name] findITerm $pin] getNet]
            if {$net eq "NULL" || [string match spare_*_low_* [$net getName]]} { cannot_apply "$name/$pin is not connected" }
            puts "eco: endpoint $name/$pin on [$net getName] from the start"
            dict set cone_cells $name 1
            continue
        }
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} { cannot_apply "endpoint $name/$pin is not in the layout" }
    set cone {}
    set queue [list [[$inst findITerm $pin] getNet]]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {![$iterm isOutputSignal] || [is_register $cell]} continue
            dict set cone [$cell getName] 1
            foreach input [$cell getITerms] {
                if {[$input isInputSignal]} { lappend queue [$input getNet] }
            }
        }
    }
    set spares_in_cone [llength [lsearch -all -inline [dict keys $cone] spare_*]]
    if {!$spares_in_cone} { cannot_apply "endpoint $name/$pin has no spare cell in its cone" }
    puts "eco: endpoint $name/$pin, [dict size $cone] cells in its cone, $spares_in_cone of them spares"
    dict set cone_cells [$inst getName] 1
    foreach cell [dict keys $cone] { dict set cone_cells $cell 1 }
}
close $file
foreach connection $connections {
    set name [[lindex $connection 0] getName]
    if {![dict exists $cone_cells $name]} { cannot_apply "$name is in the cone of no endpoint" }
}
puts "eco: [llength $connections] connections, [dict size $used_spares] spare cells used, [dict size $touched] nets touched"

# ROUTE
# Only the touched nets lose their wires. The trunk nets keep their layers.
# With ECO_LAYERS the touched nets keep to those layers, and every other net
# is held as it is, so that no other mask changes.
set eco_layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : ""}]
set allowed {}
if {$eco_layers ne ""} {
    lassign [split $eco_layers -] low high
    set tech [[ord::get_db] getTech]
    set inside 0
    foreach layer [$tech getLayers] {
        if {[$layer getName] eq $low || [$layer getName] eq "Metal1"} { set inside 1 }
        if {$inside && [$layer getType] in {ROUTING CUT}} { lappend allowed [$layer getName] }
        if {[$layer getName] eq $high} break
    }
    set allowed [lsort -unique [concat Metal1 $allowed]]
    puts "eco: layers that may change: $allowed"
}
proc wire_layers {net} {
    set wire [$net getWire]
    set found {}
    if {$wire eq "NULL"} { return $found }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] { dict set found [$layer getName] 1 }
            foreach box [$via getBoxes] { dict set found [[$box getTechLayer] getName] 1 }
        } else {
            dict set found [[$shape getTechLayer] getName] 1
        }
    }
    return [dict keys $found]
}

# A touched net with wire on a held layer keeps that wire and gains only a
# branch, so it may only have gained pins.
set extended {}
dict for {name net} $touched {
    if {$eco_layers ne ""} {
        set above [lmap layer [wire_layers $net] { expr {$layer in $allowed ? [continue] : $layer} }]
        if {[llength $above]} {
            if {[dict exists $lost_pins $name]} { cannot_apply "$name lost a pin and has wire on [join $above {, }]" }
            dict set extended $name [wire_signature $net]
            puts "eco: $name keeps its wire on [join [lsort $above] {, }] and gains a branch"
            continue
        }
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
if {$eco_layers eq ""} { run_hook trunk_layers }
if {$eco_layers ne ""} {
    set held {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} { lappend held [$net getName] }
    }
    # The router moves dont_touch wires to make way, but routes no special
    # net, so the held nets are special while the touched nets route.
    foreach name $held { [$block findNet $name] setSpecial }
    set_routing_layers -signal $eco_layers
    puts "eco: [llength $held] nets held, [dict size $touched] routed on $eco_layers"
}
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt
if {$eco_layers ne ""} {
    detailed_route -output_drc $out/reports/eco_drc.rpt
    foreach name $held { [$block findNet $name] clearSpecial }
} else {
    detailed_route -output_drc $out/reports/eco_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer [lindex [split $signal_layers -] 1]
}

# CHANGES
# A metal-only change adds, removes, resizes and moves nothing.
set cell_changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        puts $report "added\t$name\t[[$inst getMaster] getName]"
        incr cell_changes
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [list $master $x $y $orient]} {
        puts $report "changed\t$name"
        incr cell_changes
    }
    dict unset start_cells $name
}
foreach name [dict keys $start_cells] {
    puts $report "removed\t$name"
    incr cell_changes
}
set final_length 0
set rerouted 0
set held_rerouted 0
set off_layer 0
proc shape_layers {name} {
    set tech [[ord::get_db] getTech]
    set layer [$tech findLayer $name]
    if {$layer ne "NULL"} { return [list $name] }
    set via [$tech findVia $name]
    if {$via eq "NULL"} { error "shape on $name, which is no layer or via of the technology" }
    return [lsort -unique [lmap box [$via getBoxes] { [$box getTechLayer] getName }]]
}
set layers_used {}
set trunk_rerouted 0
set trunk_names [lmap net $trunk { $net getName }]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    incr final_length [wire_length $net]
    set name [$net getName]
    set before [expr {[dict exists $start_signatures $name] ? [dict get $start_signatures $name] : ""}]
    set after [wire_signature $net]
    if {$after ne $before && $eco_layers ne ""} {
        # Every shape that came or went must lie on a layer that may change.
        set old_shapes [lsort -unique [split [string trimright $before ";"] ";"]]
        set new_shapes [lsort -unique [split [string trimright $after ";"] ";"]]
        foreach entry [concat [lmap e $old_shapes { expr {$e in $new_shapes ? [continue] : $e} }] \
                              [lmap e $new_shapes { expr {$e in $old_shapes ? [continue] : $e} }]] {
            foreach layer [shape_layers [lindex $entry 0]] {
                if {$layer ni $allowed} {
                    incr off_layer
                    puts $report "off_layer\t$name\t$entry"
                }
            }
        }
    }
    if {$after ne $before} {
        incr rerouted
        if {![dict exists $touched $name]} {
            incr held_rerouted
            puts $report "held_rerouted\t$name"
        }
        foreach layer [lsort -unique [regexp -all -inline {(?:^|;)(\S+) } $after]] {
            set layer [string trimleft $layer ";"]
            set layer [string trim $layer]
            dict incr layers_used $layer
        }
        puts $report "rerouted\t$name\t[format %.1f [expr {[wire_length $net] / double($dbu)}]]"
        if {$name in $trunk_names} {
            incr trunk_rerouted
            puts $report "trunk_rerouted\t$name"
        }
    }
}
set added [expr {($final_length - $start_length) / double($dbu)}]
puts $report "wire_added_um\t[format %.1f $added]"
close $report
puts "eco: $rerouted nets rerouted, $trunk_rerouted of them trunk nets, [format %.1f $added] um of wire added"
puts "eco: layers and vias of the rerouted wires: [lsort [dict keys $layers_used]]"
if {$cell_changes} { error "$cell_changes cells added, removed, resized or moved" }
if {$eco_layers ne "" && $held_rerouted} { error "$held_rerouted held nets have new wires" }
if {$off_layer} { error "$off_layer shapes came or went on layers outside $allowed" }

# CHECKS
check_antennas -report_file $out/reports/eco_antenna.rpt
run_hook final_checks
drt::check_drc -output_file $out/reports/final_drc.rpt
require_supplies
require_constrained

save_stage 10_spare
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
