source flow/common.tcl
set stage $::env(STAGE)
set scope $::env(SCOPE)
set database $out/$stage.odb
if {![file readable $database]} { error "stage $stage: no database $database" }
if {$stage in {2_floorplan 3_grid 4_gplace 5_place}} { error "stage $stage: no clock tree yet, so no skew to measure" }
open_stage $stage {slow fast}
unset_timing_derate
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# PARASITICS
# A routed stage is extracted with the kit's nominal rules. Before routing the
# wires are estimated from the placement, and a leaf's wire is its net's
# half-perimeter.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -for_timing
    set wire_kind routed
} else {
    estimate_parasitics -placement
    set wire_kind HPWL
}

proc wire_length {net} {
    global routed dbu
    if {$routed} {
        set wire [$net getWire]
        if {$wire eq "NULL"} { error "[$net getName] has no routed wire" }
        return [expr {[$wire getLength] / $dbu}]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Late arrival of the rising clock edge at a pin, in one corner.
proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(\S+ \^\) r \S+:(-?[0-9.]+)} $text -> late]} { error "no rising clock arrival at [get_full_name $pin] in $corner: $text" }
    return $late
}

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $::dbu} }
}

# GATES
# A clock gate is an instance of a Liberty clock-gating cell. Its group is
# every register that its output reaches through the buffers and inverters
# of the tree below it, and the leaves are the nets that reach a register's
# clock pin. The reach is the wire from the gate to its farthest leaf, every
# net of the tree on the way counted whole.
set register_clocks {}
foreach pin [all_registers -clock_pins] {
    dict set register_clocks [sta::sta_to_db_pin $pin] $pin
}
set kinds {}
proc kind {master} {
    global kinds
    if {![dict exists $kinds $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set kind other
        if {$cell ne ""} {
            if {[get_property $cell is_clock_gate]} {
                set kind gate
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set kind repeater
            }
        }
        dict set kinds $master $kind
    }
    dict get $kinds $master
}

set gates {}
foreach inst [$block getInsts] {
    if {[string first "$scope." [$inst getName]] == 0 && [kind [[$inst getMaster] getName]] eq "gate"} { lappend gates $inst }
}

set rows {}
set empty {}
foreach gate [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $gates] {
    set nets {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] 0.0 }
    }
    set registers {}
    set longest 0.0
    set reach 0.0
    set leaf_count 0
    while {[llength $nets]} {
        set nets [lassign $nets net upstream]
        set length [wire_length $net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $register_clocks $iterm]} {
                lappend registers $inst [dict get $register_clocks $iterm]
                set leaf 1
            } elseif {[kind [[$inst getMaster] getName]] eq "repeater"} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] [expr {$upstream + $length}] }
                }
            }
        }
        if {$leaf} {
            incr leaf_count
            set longest [expr {max($longest, $length)}]
            set reach [expr {max($reach, $upstream + $length)}]
        }
    }
    set name [string map {\\ {}} [string range [$gate getName] [string length "$scope."] end]]
    if {![llength $registers]} {
        lappend empty $name
        continue
    }

    # Box of the gate with its registers, and the spread of the clock's
    # arrival over the registers at each corner
    lassign [microns [$gate getBBox]] bx0 by0 bx1 by1
    foreach {inst pin} $registers {
        lassign [microns [$inst getBBox]] x0 y0 x1 y1
        set bx0 [expr {min($bx0, $x0)}]
        set by0 [expr {min($by0, $y0)}]
        set bx1 [expr {max($bx1, $x1)}]
        set by1 [expr {max($by1, $y1)}]
    }
    set row [list $name [expr {[llength $registers] / 2}] $leaf_count $longest $reach [expr {$bx1 - $bx0}] [expr {$by1 - $by0}]]
    foreach corner {slow fast} {
        set arrivals [lmap {inst pin} $registers { arrival $pin $corner }]
        lappend row [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    }
    lappend rows $row
}
if {![llength $rows]} { error "no clock gate under $scope clocks a register ([llength $gates] gates found)" }

# TABLE
# Longest leaf first.
puts [format "%-40s %9s %6s %9s %9s %13s %9s %9s" gate registers leaves "leaf um" "reach um" "box um" "skew slow" "skew fast"]
foreach row [lsort -real -decreasing -index 3 $rows] {
    lassign $row name count leaf_count longest reach width height slow fast
    puts [format "%-40s %9d %6d %9.1f %9.1f %13s %9.3f %9.3f" $name $count $leaf_count $longest $reach [format "%.0f x %.0f" $width $height] $slow $fast]
}
if {[llength $empty]} { puts "gates without registers: [join $empty {, }]" }

set worst_leaf [lindex [lsort -real -decreasing -index 3 $rows] 0]
set worst_slow [lindex [lsort -real -decreasing -index 7 $rows] 0]
set worst_fast [lindex [lsort -real -decreasing -index 8 $rows] 0]
if {[lindex $worst_slow 7] >= [lindex $worst_fast 8]} {
    set worst_skew [list [lindex $worst_slow 7] [lindex $worst_slow 0] slow]
} else {
    set worst_skew [list [lindex $worst_fast 8] [lindex $worst_fast 0] fast]
}
puts [format "summary: %s, %s, %d gated groups of %d registers; longest leaf wire %.1f um (%s, %s); worst in-group skew %.3f ns (%s, %s corner)" \
    $scope $stage [llength $rows] [tcl::mathop::+ {*}[lmap row $rows { lindex $row 1 }]] \
    [lindex $worst_leaf 3] $wire_kind [lindex $worst_leaf 0] {*}$worst_skew]
