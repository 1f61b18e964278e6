# Chains are stitched by location once the first global placement has put
# every flop near its logic. Each chain leaves its scan input and comes back
# to its scan output on the same edge, as a loop of two lanes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The order of one chain: out along one lane and back along the other, so
# that it starts and ends near its scan ports. Along is the coordinate that
# runs away from the ports.
proc lane_order {flops along ports_high} {
    set points {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend points [expr {$along eq "x" ? [list $inst $x $y] : [list $inst $y $x]}]
    }
    set points [lsort -real -index 2 $points]
    set half [expr {[llength $points] / 2}]
    set away [expr {$ports_high ? "-decreasing" : "-increasing"}]
    set back [expr {$ports_high ? "-increasing" : "-decreasing"}]
    set first [lsort -real -index 1 $away [lrange $points 0 [expr {$half - 1}]]]
    set second [lsort -real -index 1 $back [lrange $points $half end]]
    return [lmap point [concat $first $second] { lindex $point 0 }]
}

# A flop whose output feeds only the D pin of one other flop (a synchronizer
# stage) is followed directly by that flop, so that no chain taps between them.
proc keep_pairs {order} {
    set next {}
    foreach inst $order {
        set loads {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
        }
        if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
            set target [[lindex $loads 0] getInst]
            if {$target in $order && $target ne $inst} { dict set next [$inst getName] $target }
        }
    }
    set followers [dict values $next]
    set result {}
    foreach inst $order {
        if {$inst in $followers} continue
        lappend result $inst
        set name [$inst getName]
        while {[dict exists $next $name]} {
            set inst [dict get $next $name]
            if {$inst in $result} break
            lappend result $inst
            set name [$inst getName]
        }
    }
    if {[llength $result] != [llength $order]} {
        set lost [lmap inst $order { expr {$inst in $result ? [continue] : [$inst getName]} }]
        error "scan order lost [llength $lost] flops: [lrange $lost 0 9]"
    }
    return $result
}

# A buffer between a scan port and its chain, placed at the port, so that
# every scan port meets a buffer as the other ports do.
proc port_buffer {bterm from to name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] $name]
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $to
    lassign [$bterm getFirstPinLocation] placed x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Join a chain between its scan ports. The scan output was tied off in the RTL.
proc stitch {index order} {
    set block [ord::get_db_block]
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    set previous [odb::dbNet_create $block scan_in_buffered_$index]
    port_buffer $input [$input getNet] $previous scan_in_buffer_$index
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set old [$output getNet]
    foreach iterm [$old getITerms] {
        set cell [$iterm getInst]
        if {[string match sg13g2_tie* [[$cell getMaster] getName]]} { odb::dbInst_destroy $cell }
    }
    $output disconnect
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    set port_net [odb::dbNet_create $block scan_out_buffered_$index]
    $output connect $port_net
    port_buffer $output $previous $port_net scan_out_buffer_$index
    puts "chain $index: [llength $order] flops"
}

# CHAINS
# Placement may have sized some scan flops up, so a flop is any cell with a scan data pin.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend flops $inst }
}
set groups {}
if {[info exists scan_domains]} {
    # One chain for each clock domain, so that no chain needs a lockup latch.
    foreach inst $flops {
        set root [clock_root $inst]
        if {![dict exists $scan_domains $root]} { error "flop [$inst getName] has no chain for clock '$root'" }
        dict lappend groups [dict get $scan_domains $root] $inst
    }
} else {
    # Equal chains in horizontal bands, chain 0 at the north.
    set sorted [lmap point [lsort -real -decreasing -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 1] }]] { lindex $point 0 }]
    set count [llength $sorted]
    for {set index 0} {$index < $scan_chains} {incr index} {
        set first [expr {$index * $count / $scan_chains}]
        set last [expr {($index + 1) * $count / $scan_chains - 1}]
        dict set groups $index [lrange $sorted $first $last]
    }
}
set along [expr {$scan_side in {east west} ? "x" : "y"}]
set ports_high [expr {$scan_side in {east north}}]
dict for {index group} $groups {
    stitch $index [keep_pairs [lane_order $group $along $ports_high]]
}
