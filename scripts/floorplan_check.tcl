# Holds the placed design and the flow's settings to the floorplan and scan
# targets. Every failed rule is printed and the script ends in an error.
source flow/common.tcl
read_libraries {slow}
if {[info exists ::env(LAYOUT)]} {
    read_def $::env(LAYOUT)
} else {
    read_db $out/$::env(STAGE).odb
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Every line names its rule first, which the failing cases look for.
proc rule {name ok text} {
    if {$ok} {
        puts "pass: $name: $text"
    } else {
        puts "FAIL: $name: $text"
        incr ::failures
    }
}

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $::dbu} }
}

proc finish {} {
    if {$::failures} { error "$::failures floorplan rules failed" }
    puts "floorplan check passed"
    exit
}

set die [microns [$block getDieArea]]
set core [microns [$block getCoreArea]]
set blockage_boxes [lmap blockage [$block getBlockages] { microns [$blockage getBBox] }]
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![$master isFiller]} {
        lappend cells $inst
    }
}

# KEEP-OUTS
# No row may reach into a keep-out, and no cell centre may lie in one.
set keepout [expr {$level eq "imc_chan" ? $macro_halo : $macro_clearance}]
proc in_keepout {x0 y0 x1 y1} {
    global macros keepout
    foreach macro $macros {
        lassign [microns [$macro getBBox]] mx0 my0 mx1 my1
        if {$x1 > $mx0 - $keepout + 0.001 && $x0 < $mx1 + $keepout - 0.001 &&
            $y1 > $my0 - $keepout + 0.001 && $y0 < $my1 + $keepout - 0.001} {
            return 1
        }
    }
    return 0
}
set rows_in 0
foreach row [$block getRows] {
    if {[in_keepout {*}[microns [$row getBBox]]]} { incr rows_in }
}
rule keep-outs [expr {$rows_in == 0}] "no row within $keepout um of a macro ($rows_in found)"
set intruders 0
foreach inst $cells {
    lassign [microns [$inst getBBox]] cx0 cy0 cx1 cy1
    set x [expr {($cx0 + $cx1) / 2}]
    set y [expr {($cy0 + $cy1) / 2}]
    if {[in_keepout $x $y $x $y]} { incr intruders }
}
rule keep-outs [expr {$intruders == 0}] "no cell centre within $keepout um of a macro ($intruders found)"

# PIN SIDES
proc pin_side {bterm} {
    global die dbu
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    lassign [microns $box] x0 y0 x1 y1
    if {abs($x0 - [lindex $die 0]) < 0.01} { return west }
    if {abs($x1 - [lindex $die 2]) < 0.01} { return east }
    if {abs($y0 - [lindex $die 1]) < 0.01} { return south }
    if {abs($y1 - [lindex $die 3]) < 0.01} { return north }
    return inside
}

proc wanted_side {name} {
    global level west_ports
    if {$level eq "imc_chan"} {
        foreach pattern $west_ports { if {[string match $pattern $name]} { return west } }
        return east
    }
    foreach {pattern side} {rx* west out* east s_axi_* north chirp_start north bus_rst_n north
                            clk east bus_clk east rst_n south test_mode south scan_* south} {
        if {[string match $pattern $name]} { return $side }
    }
    return unknown
}

set misplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set side [pin_side $bterm]
    if {$side ne [wanted_side [$bterm getName]]} { lappend misplaced "[$bterm getName]:$side" }
}
rule "pin edges" [expr {[llength $misplaced] == 0}] "every pin on its edge ([llength $misplaced] off: [lrange $misplaced 0 5])"

# CLOCK PINS
# Each clock enters on the trunk's layer near mid-height of the east edge,
# where the trunk starts.
set clock_ports [dict get {imc_chan {clk} imc_top {clk bus_clk}} $level]
set clock_pin_reach 20.0
set middle [expr {([lindex $die 1] + [lindex $die 3]) / 2}]
foreach name $clock_ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        rule "clock pins" 0 "$name has no pin"
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set offset [expr {([$box yMin] + [$box yMax]) / 2 / $dbu - $middle}]
    set side [pin_side $bterm]
    rule "clock pins" [expr {$layer eq $clock_pin_layer && $side eq "east" && abs($offset) <= $clock_pin_reach}] \
        [format "%s on %s at the %s edge, %+.2f um from mid-height (%s, east, within %.0f um)" \
        $name $layer $side $offset $clock_pin_layer $clock_pin_reach]
}

# MACROS
proc macro_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    list [$inst getOrient] {*}[microns [$inst getBBox]]
}

if {$level eq "imc_chan"} {
    lassign $core core_x0 core_y0 core_x1 core_y1
    lassign [macro_box [find_macro u_mem_ana]] orient x0 y0 x1 y1
    rule "sram places" [expr {$orient eq "R0" && abs($x0 - $core_x0) < 0.01 && abs($y1 - $core_y1) < 0.01}] \
        "u_mem_ana R0 in the north-west corner of the core ($orient)"
    lassign [macro_box [find_macro u_mem_syn]] orient x0 y0 x1 y1
    rule "sram places" [expr {$orient eq "R0" && abs($x1 - $core_x1) < 0.01 && abs($y1 - $core_y1) < 0.01}] \
        "u_mem_syn R0 in the north-east corner of the core ($orient)"

    # The pair stands under the canceller, which reads both. Where along the
    # south edge follows the placed density, so only the pair's form is held.
    lassign [macro_box [find_macro u_mem_ref]] orient_ref rx0 ry0 rx1 ry1
    lassign [macro_box [find_macro u_mem_tap]] orient_tap tx0 ty0 tx1 ty1
    rule "sram places" [expr {$orient_ref eq "MX" && $orient_tap eq "MX" && abs($ry0 - $core_y0) < 0.01 && abs($ty0 - $core_y0) < 0.01}] \
        [format "u_mem_ref and u_mem_tap MX on the south edge of the core (%s at y = %.2f, %s at y = %.2f um)" \
        $orient_ref $ry0 $orient_tap $ty0]
    set abutting [expr {abs($rx1 - $tx0) < 0.01 || abs($tx1 - $rx0) < 0.01}]
    rule "sram places" [expr {$abutting && abs($ry0 - $ty0) < 0.01}] \
        [format "u_mem_ref and u_mem_tap side by side (x = %.2f to %.2f and %.2f to %.2f um)" $rx0 $rx1 $tx0 $tx1]

    # Every signal pin of an SRAM lies on the long edge that faces the logic
    # band, the south edge of a north macro and the north edge of a south one.
    set centre [expr {($core_y0 + $core_y1) / 2}]
    foreach macro $macros {
        lassign [microns [$macro getBBox]] mx0 my0 mx1 my1
        set facing [expr {$my0 > $centre ? $my0 : $my1}]
        set away 0
        foreach iterm [$macro getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lassign [microns [$iterm getBBox]] px0 py0 px1 py1
            if {$py0 > $facing + 1.0 || $py1 < $facing - 1.0} { incr away }
        }
        rule "sram places" [expr {$away == 0}] "[$macro getName] pins on the edge facing the logic ($away away)"
    }

    # The kit wants A_DLY and B_DLY high and the BIST off, each pin on a tie
    # cell of that level.
    set wrong {}
    foreach macro $macros {
        foreach {pattern tie} {*_DLY sg13g2_tiehi *_BIST_EN sg13g2_tielo} {
            foreach iterm [$macro getITerms] {
                if {![string match $pattern [[$iterm getMTerm] getName]]} continue
                set driver ""
                if {[$iterm getNet] ne "NULL"} {
                    foreach other [[$iterm getNet] getITerms] {
                        if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
                    }
                }
                if {$driver ne $tie} { lappend wrong "[$macro getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    rule "sram ties" [expr {[llength $wrong] == 0}] "delay pins tied high and BIST enables tied low ([llength $wrong] not: [lrange $wrong 0 5])"
} else {
    # The partitions are the macros of the top, taken north to south.
    set boxes [lsort -real -decreasing -index 2 [lmap macro $macros { list [$macro getName] {*}[microns [$macro getBBox]] }]]
    set found [lmap box $boxes { lindex $box 0 }]
    rule "partition order" [expr {$found eq $partitions}] "north to south: $found"
    foreach name $found {
        set orient [[$block findInst $name] getOrient]
        rule "partition orientation" [expr {$orient eq "R0"}] "$name in R0 ($orient)"
    }
}

# OUTLINE
# The partition repeats down the top's column at its height plus one
# channel. The top's TopMetal2 straps alternate supplies every half pitch, so
# they cross every partition alike only if that repeat is a whole number of
# half pitches. The partition takes the channel and the pitch from the top's
# own settings.
proc half_pitches {length pitch} {
    set count [expr {$length / ($pitch / 2)}]
    list [expr {abs($count - round($count)) < 1e-4}] $count
}

set channel_limit 60.0
if {$level eq "imc_chan"} {
    set top_flow [interp create]
    $top_flow eval [list source flow/imc_top.tcl]
    set channel [$top_flow eval {set channel}]
    set strap_pitch [$top_flow eval {set strap_tm2_pitch}]
    interp delete $top_flow
    set height [expr {[lindex $die 3] - [lindex $die 1]}]
    set repeat [expr {$height + $channel}]
    lassign [half_pitches $repeat $strap_pitch] whole count
    rule "partition repeat" $whole [format "%.2f um (die %.2f + channel %.2f) is %.3f half pitches of the top's %.1f um straps" \
        $repeat $height $channel $count $strap_pitch]
} else {
    set width [expr {[lindex $die 2] - [lindex $die 0]}]
    set height [expr {[lindex $die 3] - [lindex $die 1]}]
    set aspect [expr {$width / $height}]
    rule aspect [expr {$aspect >= 1.35 && $aspect <= 1.45}] \
        [format "die width over height %.3f (%.2f x %.2f um, 1.35 to 1.45)" $aspect $width $height]

    # The pitch is measured between the VDD straps on TopMetal2 once the grid
    # is drawn, as the most common spacing, since the channels carry extra
    # straps. Before that the grid's setting stands.
    set centres {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "POWER"} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set layer [$sbox getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "TopMetal2" || [$sbox getDX] < [$sbox getDY]} continue
                lappend centres [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            }
        }
    }
    set spacings {}
    set centres [lsort -integer -unique $centres]
    foreach lower [lrange $centres 0 end-1] upper [lrange $centres 1 end] {
        dict incr spacings [expr {$upper - $lower}]
    }
    if {[dict size $spacings]} {
        set strap_pitch [expr {[lindex [lsort -stride 2 -index 1 -integer -decreasing $spacings] 0] / $dbu}]
        set pitch_source "measured over [llength $centres] straps"
    } else {
        set strap_pitch $strap_tm2_pitch
        set pitch_source "the grid's setting, no straps yet"
    }

    set repeats {}
    set channels {}
    set on_grid 1
    foreach upper [lrange $boxes 0 end-1] lower [lrange $boxes 1 end] {
        set repeat [expr {[lindex $upper 2] - [lindex $lower 2]}]
        lassign [half_pitches $repeat $strap_pitch] whole count
        if {!$whole} { set on_grid 0 }
        lappend repeats [format "%.2f um (%.3f)" $repeat $count]
        lappend channels [expr {[lindex $upper 2] - [lindex $lower 4]}]
    }
    rule repeat [expr {[llength $repeats] && $on_grid}] \
        [format "partitions repeat at whole half pitches of %.2f um (%s): %s" $strap_pitch $pitch_source [join $repeats {, }]]
    rule channels [expr {[llength $channels] && [tcl::mathfunc::min {*}$channels] > 0 && [tcl::mathfunc::max {*}$channels] <= $channel_limit}] \
        "between partitions at most $channel_limit um ([join [lmap channel $channels { format %.2f $channel }] {, }])"

    # The top column starts where the rows east of the partitions first leave
    # every placement blockage.
    set partition_east [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    set column_west ""
    foreach row [$block getRows] {
        lassign [microns [$row getBBox]] rx0 ry0 rx1 ry1
        set x [expr {max($rx0, $partition_east)}]
        set moved 1
        while {$moved && $x < $rx1} {
            set moved 0
            foreach blocked $blockage_boxes {
                lassign $blocked bx0 by0 bx1 by1
                if {$by1 > $ry0 && $by0 < $ry1 && $bx0 <= $x && $bx1 > $x} {
                    set x $bx1
                    set moved 1
                }
            }
        }
        if {$x < $rx1 && ($column_west eq "" || $x < $column_west)} { set column_west $x }
    }
    if {$column_west eq ""} {
        rule gap 0 "no free row east of the partitions"
    } else {
        rule gap [expr {$column_west - $partition_east <= $channel_limit}] \
            [format "between the partitions and the top column %.2f um, at most %.1f (column %.2f um wide)" \
            [expr {$column_west - $partition_east}] $channel_limit [expr {[lindex $core 2] - $column_west}]]
    }
}

# A floorplan has no placed cells, chains, spares or grid yet.
if {[info exists ::env(RULES)] && $::env(RULES) eq "floorplan"} {
    puts "not held at the floorplan stage: utilization, scan chains, spare cells, routing layers"
    finish
}

# UTILIZATION
# Standard-cell area over the rows, which are the core less the macros and
# their keep-outs. Rows under a placement blockage do not count, nor do the
# cells in them: at the top these are the channels and strips that are kept
# for repeaters. Spare cells are left out too, since the outline is sized
# before they go in. A region is no blockage: the bank registers fenced at
# the top are top logic, and the rows under their fence count with them.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach blockage [$block getBlockages] {
        set blocked [$blockage getBBox]
        if {[$blocked yMax] <= [$box yMin] || [$blocked yMin] >= [$box yMax]} continue
        set from [expr {max([$blocked xMin], [$box xMin])}]
        set to [expr {min([$blocked xMax], [$box xMax])}]
        if {$from < $to} { lappend spans [list $from $to] }
    }
    set free [$box getDX]
    set end [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {$to <= $end} continue
        set free [expr {$free - ($to - max($from, $end))}]
        set end $to
    }
    set row_area [expr {$row_area + $free * double([$box getDY]) / $dbu / $dbu}]
}
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
proc blocked {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach blocked $::blockages {
        if {$x > [$blocked xMin] && $x < [$blocked xMax] && $y > [$blocked yMin] && $y < [$blocked yMax]} { return 1 }
    }
    return 0
}
set cell_area 0.0
foreach inst $cells {
    if {[blocked $inst] || [string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set utilization [expr {$cell_area / $row_area}]
rule utilization [expr {$utilization >= $target_utilization - 0.03 && $utilization <= $target_utilization + 0.07}] \
    [format "%.3f against %.2f (-0.03 to +0.07 for repair buffers)" $utilization $target_utilization]

foreach region [$block getRegions] {
    set members 0
    set member_area 0.0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set master [$inst getMaster]
            incr members
            set member_area [expr {$member_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        }
    }
    set region_rows 0.0
    foreach boundary [$region getBoundaries] {
        lassign [microns $boundary] fx0 fy0 fx1 fy1
        foreach row [$block getRows] {
            lassign [microns [$row getBBox]] rx0 ry0 rx1 ry1
            set region_rows [expr {$region_rows + max(0.0, min($fx1, $rx1) - max($fx0, $rx0)) * max(0.0, min($fy1, $ry1) - max($fy0, $ry0))}]
        }
    }
    puts [format "region %s: %d cells, %.0f um2 on %.0f um2 of rows, counted in the utilization" \
        [$region getName] $members $member_area $region_rows]
}

# SCAN CHAINS
# A chain runs from its scan input through SCD and Q of each flop, past any
# buffers that repair put in, to its scan output.
# Loads of a net past buffers and inverter pairs; a load behind an odd number
# of inverters is not counted.
proc through_buffers {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend loads {*}[through_buffers [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend loads {*}[through_buffers [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } elseif {!$inverted} {
            lappend loads $iterm
        }
    }
    if {!$inverted} {
        foreach bterm [$net getBTerms] { lappend loads $bterm }
    }
    return $loads
}

set flops {}
foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { dict set flops [$inst getName] 0 }
}
if {$level eq "imc_chan"} {
    set chain_ports {}
    for {set index 0} {$index < $scan_chains} {incr index} { lappend chain_ports $index }
} else {
    set chain_ports [dict values $scan_domains]
}
set lengths {}
foreach index $chain_ports {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set end ""
    while {1} {
        set next {}
        foreach load [through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$index\]"} { set end [$load getName] }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                lappend next $load
            }
        }
        if {[llength $next] != 1} break
        set inst [[lindex $next 0] getInst]
        if {[dict get $flops [$inst getName]]} { set end "loop"; break }
        dict set flops [$inst getName] 1
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    rule "scan chains" [expr {$end eq "scan_out\[$index\]" && $length > 0}] "chain $index: $length flops, ends at '$end'"
    lappend lengths $length
}
set orphans [llength [lsearch -all [dict values $flops] 0]]
rule "scan chains" [expr {$orphans == 0}] "every scan flop on a chain ($orphans left out)"
if {$level eq "imc_chan"} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    rule "scan chains" [expr {$spread <= 1}] "chains balanced within one flop ($lengths)"
}
set unenabled 0
set enabled {}
foreach load [through_buffers [[$block findBTerm scan_en] getNet]] {
    if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SCE"} { dict set enabled [[$load getInst] getName] 1 }
}
foreach name [dict keys $flops] {
    if {![dict exists $enabled $name]} { incr unenabled }
}
rule "scan chains" [expr {$unenabled == 0}] "every scan flop enabled by scan_en ($unenabled not)"

# SPARE CELLS
# Spare cells bear the prefix spare_, and their tie cells are counted apart.
# Every group holds the whole mix. The share is taken of the level's other
# cells, tie cells aside, and must be at least 0.8%. Every input of a spare
# but a flop's clock, reset and scan pins must be on a tie cell's net.
set least_spare_share 0.008
set kinds {}
set spare_ties 0
set others 0
set untied {}
foreach inst $cells {
    set master [$inst getMaster]
    set cell [$master getName]
    if {![string match spare_* [$inst getName]]} {
        if {![string match sg13g2_tie* $cell]} { incr others }
        continue
    }
    if {[string match sg13g2_tie* $cell]} {
        incr spare_ties
        continue
    }
    dict incr kinds $cell
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set tied 0
        if {$net ne "NULL"} {
            if {[$mterm getName] in $spare_flop_pins} {
                set tied 1
            } else {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
                }
            }
        }
        if {!$tied} { lappend untied "[$inst getName]/[$mterm getName]" }
    }
}
set spares [tcl::mathop::+ 0 {*}[dict values $kinds]]
set groups [expr {[dict exists $kinds $scan_master] ? [dict get $kinds $scan_master] : 0}]
set counts {}
set short {}
foreach {cell count} $spare_mix {
    set found [expr {[dict exists $kinds $cell] ? [dict get $kinds $cell] : 0}]
    lappend counts "[string map {sg13g2_ {}} $cell] $found"
    if {$found != $groups * $count} { lappend short $cell }
}
set share [expr {double($spares) / max($others, 1)}]
puts "spares by kind: [join $counts {, }]; $spare_ties tie cells"
rule "spare cells" [expr {$groups > 0 && [llength $short] == 0 && [dict size $kinds] == [llength $spare_mix] / 2}] \
    "$groups whole spare groups ([llength $short] kinds off the mix: $short)"
rule "spare cells" [expr {$share >= $least_spare_share}] \
    [format "%d spares, %.2f%% of %d cells (at least %.1f%%)" $spares [expr {100 * $share}] $others [expr {100 * $least_spare_share}]]
rule "spare cells" [expr {[llength $untied] == 0}] "every spare input tied ([llength $untied] not: [lrange $untied 0 5])"

# ROUTING LAYERS
set limits [dict create imc_chan {TopMetal1 TopMetal1} imc_top {TopMetal1 TopMetal2}]
lassign [dict get $limits $level] top_signal top_supply
set tech [$block getTech]
set top_signal_level [[$tech findLayer $top_signal] getRoutingLevel]
set top_supply_level [[$tech findLayer $top_supply] getRoutingLevel]
lassign [split $signal_layers -] low high
rule "routing layers" [expr {[[$tech findLayer $high] getRoutingLevel] <= $top_signal_level}] "signal layers $signal_layers end at or below $top_signal"
set high_supply 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $high_supply} { set high_supply [$layer getRoutingLevel] }
        }
    }
}
rule "routing layers" [expr {$high_supply == $top_supply_level}] "supply grid tops out on $top_supply (level $high_supply)"
set pin_levels {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend pin_levels [[$box getTechLayer] getRoutingLevel] }
    }
}
rule "routing layers" [expr {[tcl::mathfunc::max {*}$pin_levels] <= $top_supply_level}] "no pin above $top_supply"

finish
