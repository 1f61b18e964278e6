# A measurement, not a check: where the cells of each unit stand in a placed
# partition, for choosing the places of its macros.

# INPUT
# The layout tool writes a database that OpenROAD cannot read, so a stage's
# DEF, written beside it at the same step, is read with the kit's LEF files.
if {[info exists ::env(PLACED_DEF)]} {
    set source $::env(PLACED_DEF)
    if {![info exists ::env(KIT_LEFS)] || ![llength $::env(KIT_LEFS)]} { error "PLACED_DEF needs KIT_LEFS" }
    foreach lef $::env(KIT_LEFS) {
        if {![file readable $lef]} { error "$lef: missing" }
        read_lef $lef
    }
    if {![file readable $source]} { error "$source: missing" }
    read_def $source
} elseif {[info exists ::env(PLACED_ODB)]} {
    set source $::env(PLACED_ODB)
    if {![file readable $source]} { error "$source: missing" }
    read_db $source
} else {
    error "give PLACED_DEF (with KIT_LEFS) or PLACED_ODB"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$source: no design" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
puts [format "database %s" $source]
puts [format "design %s, core %.2f x %.2f um at (%.2f, %.2f)" [$block getName] $core_width $core_height $core_x0 $core_y0]

# MACROS
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        puts [format "macro %-26s %-34s (%.2f, %.2f) to (%.2f, %.2f) %s" [$inst getName] [$master getName] \
            [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] \
            [$inst getOrient]]
        continue
    }
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} continue
    if {![$inst isPlaced]} { error "[$inst getName] is not placed" }
    lappend cells $inst
}
if {![llength $cells]} { error "$source: no placed standard cells" }

# UNITS
# A register or wrapper cell carries its unit in its name, up to the first
# dot; the generate block one_lane is joined to the name below it. An unnamed
# cell takes the unit most frequent among its loads, else among its drivers,
# as the power breakdown assigns them.
proc named_unit {name} {
    set name [string map {\\ {}} $name]
    if {[string match spare_* $name]} { return spare }
    set parts [split $name .]
    if {[llength $parts] < 2} { return "" }
    if {[lindex $parts 0] eq "one_lane" && [llength $parts] > 2} { return [join [lrange $parts 0 1] .] }
    return [lindex $parts 0]
}

proc neighbours {inst side} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {$side eq "loads" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {$side eq "loads" ? [$other isInputSignal] : [$other isOutputSignal]} { lappend found [$other getInst] }
        }
    }
    return $found
}

proc vote {units} {
    set counts [dict create]
    foreach unit $units {
        if {$unit ne ""} { dict incr counts $unit }
    }
    if {![dict size $counts]} { return "" }
    set best ""
    foreach unit [lsort [dict keys $counts]] {
        if {$best eq "" || [dict get $counts $unit] > [dict get $counts $best]} { set best $unit }
    }
    return $best
}

# Passes over the unresolved cells: a cell is resolved once all its loads
# are. Whatever a loop leaves takes the vote of its resolved loads.
array set unit_of {}
foreach inst [$block getInsts] {
    set unit [named_unit [$inst getName]]
    if {$unit ne "" || [[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm CLK] ne "NULL"} { set unit_of($inst) $unit }
}
set open {}
foreach inst $cells {
    if {[info exists unit_of($inst)]} continue
    set loads($inst) [neighbours $inst loads]
    lappend open $inst
}
set final 0
while {[llength $open]} {
    set left {}
    foreach inst $open {
        set units {}
        set ready 1
        foreach load $loads($inst) {
            if {[info exists unit_of($load)]} {
                lappend units $unit_of($load)
            } elseif {[info exists loads($load)]} {
                set ready 0
            }
        }
        if {$ready || $final} {
            set unit_of($inst) [vote $units]
        } else {
            lappend left $inst
        }
    }
    set final [expr {[llength $left] == [llength $open]}]
    set open $left
}
set unassigned 0
foreach inst $cells {
    if {$unit_of($inst) ne ""} continue
    set unit_of($inst) [vote [lmap driver [neighbours $inst drivers] { expr {[info exists unit_of($driver)] ? $unit_of($driver) : ""} }]]
    if {$unit_of($inst) eq ""} {
        set unit_of($inst) (none)
        incr unassigned
    }
}

# FIGURES BY UNIT
# Centroid by cell area. The box holds 80% of the unit's cells: the same
# share is cut from each end of the x and y orders until 80% remain inside.
proc percentile {sorted fraction} {
    set last [expr {[llength $sorted] - 1}]
    return [lindex $sorted [expr {min($last, max(0, int(round($fraction * $last))))}]]
}

array set members {}
set total_area 0.0
foreach inst $cells {
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend members($unit_of($inst)) [list $x $y $area]
    set total_area [expr {$total_area + $area}]
}
set units [lsort -command {apply {{a b} {
    set area_a [tcl::mathop::+ {*}[lmap item $::members($a) { lindex $item 2 }]]
    set area_b [tcl::mathop::+ {*}[lmap item $::members($b) { lindex $item 2 }]]
    expr {$area_a < $area_b ? 1 : ($area_a > $area_b ? -1 : 0)}
}}} [array names members]]

set portrait {}
if {[info exists ::env(SCALE_CORE)]} { set portrait $::env(SCALE_CORE) }
puts ""
puts [format "%-18s %7s %11s %6s %17s %37s" unit cells "area um2" share centroid "box of 80% of the cells"]
foreach unit $units {
    set xs [lsort -real [lmap item $members($unit) { lindex $item 0 }]]
    set ys [lsort -real [lmap item $members($unit) { lindex $item 1 }]]
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach item $members($unit) {
        lassign $item x y a
        set area [expr {$area + $a}]
        set sum_x [expr {$sum_x + $x * $a}]
        set sum_y [expr {$sum_y + $y * $a}]
    }
    set low 0.0
    set high 0.5
    for {set step 0} {$step < 30} {incr step} {
        set cut [expr {($low + $high) / 2}]
        lassign [list [percentile $xs $cut] [percentile $xs [expr {1 - $cut}]] [percentile $ys $cut] [percentile $ys [expr {1 - $cut}]]] bx0 bx1 by0 by1
        set inside 0
        foreach item $members($unit) {
            lassign $item x y
            if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} { incr inside }
        }
        if {$inside >= 0.8 * [llength $members($unit)]} { set low $cut } else { set high $cut }
    }
    lassign [list [percentile $xs $low] [percentile $xs [expr {1 - $low}]] [percentile $ys $low] [percentile $ys [expr {1 - $low}]]] bx0 bx1 by0 by1
    set figures($unit) [list [expr {$sum_x / $area}] [expr {$sum_y / $area}] $bx0 $by0 $bx1 $by1]
    puts [format "%-18s %7d %11.0f %5.1f%% (%7.1f, %6.1f) (%7.1f, %6.1f) to (%7.1f, %6.1f)" $unit [llength $members($unit)] $area \
        [expr {100.0 * $area / $total_area}] [expr {$sum_x / $area}] [expr {$sum_y / $area}] $bx0 $by0 $bx1 $by1]
}
puts [format "%-18s %7d %11.0f; cells left without a unit: %d" all [llength $cells] $total_area $unassigned]

# The same figures on another core, each axis scaled from the core's edges.
if {[llength $portrait] == 2} {
    lassign $portrait scaled_width scaled_height
    set sx [expr {$scaled_width / $core_width}]
    set sy [expr {$scaled_height / $core_height}]
    puts ""
    puts [format "scaled to a core of %.2f x %.2f um, from its south-west corner" $scaled_width $scaled_height]
    foreach unit $units {
        lassign $figures($unit) cx cy bx0 by0 bx1 by1
        puts [format "%-18s (%7.1f, %6.1f) (%7.1f, %6.1f) to (%7.1f, %6.1f)" $unit \
            [expr {($cx - $core_x0) * $sx}] [expr {($cy - $core_y0) * $sy}] [expr {($bx0 - $core_x0) * $sx}] [expr {($by0 - $core_y0) * $sy}] \
            [expr {($bx1 - $core_x0) * $sx}] [expr {($by1 - $core_y0) * $sy}]]
    }
}

# DENSITY MAP
# One letter a bin for the unit with the most cell area there, upper case
# where the bin's cells fill more than half of it; '.' for a bin without
# cells and '#' for one under a macro.
set columns 24
set rows 6
if {[info exists ::env(MAP_SIZE)]} { lassign $::env(MAP_SIZE) columns rows }
set bin_width [expr {$core_width / $columns}]
set bin_height [expr {$core_height / $rows}]
array set bin_area {}
foreach unit $units {
    foreach item $members($unit) {
        lassign $item x y a
        set column [expr {min($columns - 1, int(($x - $core_x0) / $bin_width))}]
        set row [expr {min($rows - 1, int(($y - $core_y0) / $bin_height))}]
        if {![info exists bin_area($column,$row,$unit)]} { set bin_area($column,$row,$unit) 0.0 }
        set bin_area($column,$row,$unit) [expr {$bin_area($column,$row,$unit) + $a}]
    }
}
set letters {a b c d e f g h i j k l m n o p q r s t u v w x y z}
set legend {}
foreach unit $units letter [lrange $letters 0 [expr {[llength $units] - 1}]] {
    set letter_of($unit) $letter
    lappend legend "$letter $unit"
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
puts ""
puts [format "map of %d x %d bins of %.1f x %.1f um, north at the top: %s" $columns $rows $bin_width $bin_height [join $legend ", "]]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
        set best ""
        set filled 0.0
        foreach unit $units {
            if {![info exists bin_area($column,$row,$unit)]} continue
            set filled [expr {$filled + $bin_area($column,$row,$unit)}]
            if {$best eq "" || $bin_area($column,$row,$unit) > $bin_area($column,$row,$best)} { set best $unit }
        }
        set x [expr {($core_x0 + ($column + 0.5) * $bin_width) * $dbu}]
        set y [expr {($core_y0 + ($row + 0.5) * $bin_height) * $dbu}]
        set covered 0
        foreach box $macro_boxes {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set covered 1 }
        }
        if {$covered && $filled < 0.1 * $bin_width * $bin_height} {
            append line "#"
        } elseif {$best eq ""} {
            append line "."
        } elseif {$filled > 0.5 * $bin_width * $bin_height} {
            append line [string toupper $letter_of($best)]
        } else {
            append line $letter_of($best)
        }
    }
    puts "  $line"
}

# Share of each unit's area in each column of bins, west to east.
puts ""
puts "share of each unit's cell area by column of bins, west to east (%)"
foreach unit $units {
    set area [tcl::mathop::+ {*}[lmap item $members($unit) { lindex $item 2 }]]
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
        set sum 0.0
        for {set row 0} {$row < $rows} {incr row} {
            if {[info exists bin_area($column,$row,$unit)]} { set sum [expr {$sum + $bin_area($column,$row,$unit)}] }
        }
        append line [format "%3.0f" [expr {100.0 * $sum / $area}]]
    }
    puts [format "%-18s%s" $unit $line]
}

# MACRO PINS BY UNIT
# A pin counts once for each unit whose registers it reaches, traced through
# cells without a name of their own (buffers, the wrapper's select): forward
# from an output, back from an input.
puts ""
puts "signal pins of each macro by the units at their other end (tie cells aside)"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inputs [dict create]
    set outputs [dict create]
    set reach {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        set found {}
        set forward [$iterm isOutputSignal]
        set frontier [list $net]
        set seen [dict create $inst 1]
        while {[llength $frontier]} {
            set next {}
            foreach wire $frontier {
                foreach other [$wire getITerms] {
                    if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
                    set cell [$other getInst]
                    if {[dict exists $seen $cell]} continue
                    dict set seen $cell 1
                    if {[string match sg13g2_tie* [[$cell getMaster] getName]]} continue
                    set unit [named_unit [$cell getName]]
                    if {$unit ne "" || [[$cell getMaster] findMTerm CLK] ne "NULL" || [[$cell getMaster] isBlock]} {
                        lappend found $unit $cell
                        continue
                    }
                    foreach pin [$cell getITerms] {
                        if {($forward ? [$pin isOutputSignal] : [$pin isInputSignal]) && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
                            lappend next [$pin getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
        set units [lsort -unique [lmap {unit driver} $found { expr {$unit eq "" ? [continue] : $unit} }]]
        foreach unit $units {
            if {[$iterm isOutputSignal]} { dict incr outputs $unit } else { dict incr inputs $unit }
        }
        if {$forward} {
            lassign [$iterm getAvgXY] - pin_x pin_y
            foreach {unit cell} $found {
                lassign [$cell getLocation] cell_x cell_y
                lappend reach [expr {(abs($cell_x - $pin_x) + abs($cell_y - $pin_y)) / $dbu}]
            }
        }
    }
    set ins [lmap {unit count} [lsort -stride 2 -index 1 -integer -decreasing $inputs] { format "%s %d" $unit $count }]
    set outs [lmap {unit count} [lsort -stride 2 -index 1 -integer -decreasing $outputs] { format "%s %d" $unit $count }]
    puts [format "%-26s inputs from: %s" [$inst getName] [join $ins ", "]]
    puts [format "%-26s outputs to: %s" "" [join $outs ", "]]
    if {[llength $reach]} {
        puts [format "%-26s read data to its registers: %d, mean %.0f um, longest %.0f um (Manhattan)" "" [llength $reach] \
            [expr {[tcl::mathop::+ {*}$reach] / [llength $reach]}] [tcl::mathfunc::max {*}$reach]]
    }
}
