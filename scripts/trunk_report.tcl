source flow/common.tcl
read_libraries {slow}
set layout $::env(LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set trunk_layers {Metal4 Metal5}
set access_limit 2.0                    ;# um of narrow or low wire taken as pin access

# CLOCK TREE
# Repeaters and clock gates are passed through; registers and macros are sinks.
proc repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

# Children and sinks of each net of the tree, from the root down.
set root [$block findBTerm clk]
if {$root eq "NULL" || [$root getNet] eq "NULL"} { error "no clock port clk" }
set queue [list [[$root getNet] getName]]
set tree {}
while {[llength $queue]} {
    set queue [lassign $queue name]
    set children {}
    set sinks {}
    foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set gated [$inst findITerm GCLK]
        if {$gated ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [$gated getNet] ne "NULL"} {
            lappend children [[$gated getNet] getName]
        } elseif {[repeater $inst] && [output_net $inst] ne ""} {
            lappend children [[output_net $inst] getName]
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    dict set tree $name [list $children $sinks]
    lappend queue {*}$children
}

# TRUNK NETS
# At the top the trunk runs from the root to the partitions' clock pins. In a
# partition it is every net of the tree above the leaf nets, which drive sinks.
proc reaches_partition {name} {
    global tree partitions trunk
    lassign [dict get $tree $name] children sinks
    set found 0
    foreach sink $sinks {
        if {[lindex [split $sink /] 0] in $partitions} { set found 1 }
    }
    foreach child $children {
        if {[reaches_partition $child]} { set found 1 }
    }
    if {$found} { lappend trunk $name }
    return $found
}

set trunk {}
if {[info exists partitions]} {
    reaches_partition [[$root getNet] getName]
    foreach partition $partitions {
        set fed 0
        dict for {name entry} $tree {
            foreach sink [lindex $entry 1] {
                if {[lindex [split $sink /] 0] eq $partition} { set fed 1 }
            }
        }
        if {!$fed} { error "partition $partition is not on the clock tree" }
    }
} else {
    dict for {name entry} $tree {
        if {[llength [lindex $entry 1]] == 0} { lappend trunk $name }
    }
}
if {[llength $trunk] == 0} { error "no trunk net: the root drives the leaves" }

# SEGMENTS
# Width is read from the routed shape, spacing from the net's own rule. The
# router narrows a wire and drops it to lower layers to reach a pin, so a
# segment up to the access limit long is passed on any layer and width.
set offenders {}
set by_layer {}
set segments 0
set counts {}
set lengths {}
foreach name $trunk {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend offenders "$name: not routed"
        dict incr by_layer "not routed"
        continue
    }
    set rule [$net getNonDefaultRule]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [$shapes isPatch]} continue
        incr segments
        set layer [$shape getTechLayer]
        set layer_name [$layer getName]
        set width [expr {min([$shape getDX], [$shape getDY]) / $dbu}]
        set length [expr {max([$shape getDX], [$shape getDY]) / $dbu - $width}]
        set place [format "(%.2f %.2f)-(%.2f %.2f)" [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}] \
            [expr {[$shape xMax] / $dbu}] [expr {[$shape yMax] / $dbu}]]
        dict incr counts [list $name $layer_name]
        dict lappend lengths [list $name $layer_name] $length
        if {$length <= $access_limit} continue
        if {$layer_name ni $trunk_layers} {
            lappend offenders [format "%s: %s %s, %.2f um long" $name $layer_name $place $length]
            dict incr by_layer $layer_name
            continue
        }
        set default_width [expr {[$layer getWidth] / $dbu}]
        set default_spacing [expr {[$layer getSpacing] / $dbu}]
        set spacing $default_spacing
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
            set spacing [expr {[[$rule getLayerRule $layer] getSpacing] / $dbu}]
        }
        if {$width < 2 * $default_width - 0.001 || $spacing < 2 * $default_spacing - 0.001} {
            lappend offenders [format "%s: %s %s, width %.3f spacing %.3f against %.3f and %.3f" \
                $name $layer_name $place $width $spacing [expr {2 * $default_width}] [expr {2 * $default_spacing}]]
            dict incr by_layer "$layer_name narrow or close"
        }
    }
}

# REPORT
# One line for each trunk net: its segments and their length on each layer.
foreach name $trunk {
    set line ""
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        set key [list $name $layer]
        if {![dict exists $counts $key]} continue
        append line [format "  %s %d / %.1f um" $layer [dict get $counts $key] [tcl::mathop::+ {*}[dict get $lengths $key]]]
    }
    puts "trunk net: $name$line"
}
foreach line $offenders { puts "off rule: $line" }
dict for {layer count} $by_layer { puts "off rule on $layer: $count" }
puts "trunk nets: [llength $trunk], segments: $segments"
puts "segments off the trunk rule: [llength $offenders]"
if {[llength $offenders]} { error "[llength $offenders] trunk segments break the trunk rule" }
