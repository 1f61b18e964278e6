read_db $::env(START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_master $::env(SPARE)
set scope $::env(SCOPE)
set reach [expr {$::env(REACH) * $dbu}]
set low_layers {Metal1 Via1 Metal2 Via2 Metal3}

proc wire_layers {net} {
    set wire [$net getWire]
    set found {}
    if {$wire eq "NULL"} { return $found }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            foreach box [[$shape getTechVia] getBoxes] { dict set found [[$box getTechLayer] getName] 1 }
        } else {
            dict set found [[$shape getTechLayer] getName] 1
        }
    }
    return [lsort [dict keys $found]]
}
proc layers_above {net} {
    lmap layer [wire_layers $net] { expr {$layer in $::low_layers ? [continue] : $layer} }
}
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "pick: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape" }
    return [list $x $y]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc plain {name} { string map {\\ {}} $name }

# FREE SPARES
# The output drives nothing, and every input sits on a spare tie net whose
# wire stays on Metal1 to Metal3, since input A leaves that net.
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $spare_master} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { set free 0 }
        } elseif {$net eq "NULL" || ![string match spare_*_low_* [$net getName]] || [llength [layers_above $net]]} {
            set free 0
        }
    }
    if {$free} { lappend spares [list $inst [pin_xy [$inst findITerm A]] [pin_xy [$inst findITerm Y]]] }
}
if {![llength $spares]} { error "pick: no free $spare_master" }

# CANDIDATES
# A register of the scope whose D net has one driving cell, the D pin as its
# only load and no wire above Metal3. Its cost is the new wire: driver to the
# spare's A and the spare's Y to the D pin.
set candidates {}
set rejected {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[string match spare_* $name] || ![string match $scope $name]} continue
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set net [$d getNet]
    if {$net eq "NULL"} {
        dict set rejected $name "D unconnected"
        continue
    }
    set above [layers_above $net]
    if {[llength $above]} {
        dict set rejected $name "D net [$net getName] has wire on [join $above {, }]"
        continue
    }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    set loads [expr {[llength [$net getITerms]] - [llength $drivers]}]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] || $loads != 1} {
        dict set rejected $name "D net [$net getName] has [llength $drivers] drivers, $loads loads and [llength [$net getBTerms]] ports"
        continue
    }
    set driver [lindex $drivers 0]
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        dict set rejected $name "D net [$net getName] is tied"
        continue
    }
    set from [pin_xy $driver]
    set to [pin_xy $d]
    set best {}
    foreach spare $spares {
        lassign $spare spare_inst a y
        set cost [expr {[distance $from $a] + [distance $y $to]}]
        if {$best eq "" || $cost < [lindex $best 1]} { set best [list $spare_inst $cost [distance $y $to]] }
    }
    lappend candidates [list $name $net {*}$best]
}

puts "pick: [expr {[llength $candidates] + [dict size $rejected]}] registers match $scope, [dict size $rejected] rejected"
set counts {}
dict for {name reason} $rejected {
    if {[dict size $rejected] <= 5} { puts "pick: $name rejected, $reason" }
    dict incr counts [regsub {^D net \S+ } $reason {D net }]
}
dict for {reason count} $counts { puts "pick: $count rejected, $reason" }
if {![llength $candidates]} { error "pick: no register of $scope can take a spare within Metal1 to Metal3" }

# CHOICE
set ranked [lsort -real -index 3 [lsort -index 0 $candidates]]
foreach candidate [lrange $ranked 0 4] {
    lassign $candidate name net spare cost reach_to_d
    puts [format "pick: %-44s %-22s %7.1f um of new wire, %5.1f um from D" $name [$spare getName] \
        [expr {$cost / double($dbu)}] [expr {$reach_to_d / double($dbu)}]]
}
lassign [lindex $ranked 0] register net spare cost
if {$cost > $reach} {
    error "pick: the nearest spare needs [format %.1f [expr {$cost / double($dbu)}]] um of new wire, more than $::env(REACH) um"
}
if {[$block findInst $register] eq "NULL"} { error "pick: $register is not found by its plain name" }
set spare_name [$spare getName]
regexp {^spare_(\d+)_} $spare_name -> group

# MAP
set file [open $::env(MAP) w]
puts $file "# INVERTED D (GROUP $group)"
puts $file "# Written by eco/test/pick_endpoint.tcl (make eco-test-maps) from the"
puts $file "# release $::env(LEVEL) routed database: the register of $scope"
puts $file "# whose D takes a free $spare_master with the least new wire."
set inputs [lmap mterm [[$spare getMaster] getMTerms] { expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} ? 1 : [continue]} }]
if {[llength $inputs] > 1} {
    puts $file "# The second input stays on its tie-low net, so the cell inverts. The"
    puts $file "# failing case of the equivalence check turns it into the other gate."
}
puts $file "$spare_name\tA\tpin\t$register\tD"
puts $file "$spare_name\tY\tnew\t$::env(NET)"
puts $file "$register\tD\tnew\t$::env(NET)"
close $file
puts "pick: $register D ([$net getName]) through $spare_name, [format %.1f [expr {$cost / double($dbu)}]] um of new wire, map $::env(MAP)"
