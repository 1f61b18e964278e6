set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height 3.78

# Registers of each gate
set groups {}
set joined_floorplan 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_cell} continue
    set matched 0
    foreach unit $gated_units {
        if {[string match $unit.* [$inst getName]]} { set matched 1 }
    }
    if {!$matched} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set members [list $inst]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst && [[$load getMaster] isSequential]} { lappend members $load }
    }
    if {[llength $members] == 1} continue

    # A gate whose registers the floorplan already fenced joins their fence.
    set fenced_group ""
    foreach member [lrange $members 1 end] {
        if {[$member getGroup] ne "NULL"} { set fenced_group [$member getGroup] }
    }
    if {$fenced_group ne ""} {
        if {[$inst getGroup] eq "NULL"} { $fenced_group addInst $inst }
        incr joined_floorplan
        continue
    }
    lappend groups $members
}
if {![llength $groups]} { error "no clock gate with registers in $gated_units" }

# Fence boxes
# Each box holds its group at the fence density, as near square as whole rows
# and the top column's width allow, around the registers' centroid, inside
# the column and clear of other regions that the floorplan made.
set column_x0 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_x0 [expr {max($column_x0, [[$inst getBBox] xMax] / double($dbu) + $column_gap)}]
    }
}

set other_fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend other_fences [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

proc group_box {members} {
    global dbu gated_density row_height core column_x0 other_fences
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getName] ne $::gate_cell} {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x / double($dbu)}]
            set sum_y [expr {$sum_y + $y / double($dbu)}]
            incr count
        }
    }
    set core_x0 [expr {max([$core xMin] / double($dbu), $column_x0)}]
    set side [expr {min(sqrt($area / $gated_density), [$core xMax] / double($dbu) - $core_x0)}]
    set height [expr {$row_height * max(1, ceil($area / $gated_density / $side / $row_height))}]
    set width [expr {0.48 * ceil($area / $gated_density / $height / 0.48)}]
    set core_y0 [expr {[$core yMin] / double($dbu)}]
    set core_x1 [expr {[$core xMax] / double($dbu)}]
    set core_y1 [expr {[$core yMax] / double($dbu)}]
    set x0 [expr {min(max($sum_x / $count - $width / 2, $core_x0), $core_x1 - $width)}]
    set y0 [expr {$core_y0 + $row_height * round(($sum_y / $count - $height / 2 - $core_y0) / $row_height)}]
    set y0 [expr {min(max($y0, $core_y0), $core_y1 - $height)}]
    set x0 [expr {0.48 * round($x0 / 0.48)}]

    # A box on a floorplan fence moves off it to the nearer end.
    foreach fence $other_fences {
        lassign $fence fx0 fy0 fx1 fy1
        if {!($x0 < $fx1 && $fx0 < $x0 + $width && $y0 < $fy1 && $fy0 < $y0 + $height)} continue
        if {$y0 + $height / 2 > ($fy0 + $fy1) / 2} {
            set y0 $fy1
        } else {
            set y0 [expr {$fy0 - $height}]
        }
    }
    list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}] $area
}

proc overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# Joining
# Groups whose boxes overlap are joined and boxed again until none do.
set joined 1
while {$joined} {
    set joined 0
    set boxes [lmap members $groups { group_box $members }]
    for {set first 0} {$first < [llength $groups] && !$joined} {incr first} {
        for {set second [expr {$first + 1}]} {$second < [llength $groups]} {incr second} {
            if {[overlap [lindex $boxes $first] [lindex $boxes $second]]} {
                set merged [concat [lindex $groups $first] [lindex $groups $second]]
                set groups [lreplace [lreplace $groups $second $second] $first $first $merged]
                set joined 1
                break
            }
        }
    }
}

# Fences
set fenced 0
set longest 0.0
foreach members $groups box $boxes {
    lassign $box x0 y0 x1 y1 area
    set region [odb::dbRegion_create $block gated_$fenced]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region gated_$fenced]
    foreach inst $members {
        $group addInst $inst
    }
    set longest [expr {max($longest, max($x1 - $x0, $y1 - $y0))}]
    incr fenced
}
puts [format "gated groups: %d fences for the registers of %s, longest side %.1f um; %d gates joined a floorplan fence" \
    $fenced $gated_units $longest $joined_floorplan]
