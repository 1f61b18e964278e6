# A measurement, not a check: the delay of a register driving a repeated wire
# at the aged slow corner, for planning budgets before a layout exists.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(OUT)
file mkdir $out

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# CASES
# Each case is a name, the launch cell, the repeater, the lengths of the wire
# segments in um (one a stage, the last into the load) and the load cell.
# Data cases start at a register; trunk cases (TRUNK_CASES, name and
# segments) start at a trunk buffer driven from a port.
set trunk [expr {[info exists ::env(TRUNK_CASES)] && [llength $::env(TRUNK_CASES)]}]
set cases {}
if {$trunk} {
    foreach {name segments} $::env(TRUNK_CASES) {
        lappend cases [list $name port sg13g2_buf_16 $segments sg13g2_buf_16]
    }
} else {
    lappend cases [list data_20_buf_8 sg13g2_dfrbpq_1 sg13g2_buf_8 {20} sg13g2_buf_1]
    foreach length {1000 1200 1400 1500 2000 2900} {
        foreach repeater {sg13g2_buf_4 sg13g2_buf_8} {
            foreach spacing {200 300 400} {
                set count [expr {int(ceil(double($length) / $spacing))}]
                set segments [lrepeat $count [expr {double($length) / $count}]]
                lappend cases [list data_${length}_[string range $repeater 7 end]_$spacing sg13g2_dfrbpq_1 $repeater $segments sg13g2_buf_1]
            }
        }
    }
}

# NETLIST
# One module holds every case side by side, each in a row of its own.
set file [open $out/chains.v w]
set trunk_ports [lmap case $cases { expr {[lindex $case 1] eq "port" ? "[lindex $case 0]_in" : [continue]} }]
puts $file "module chains ([join [concat clk reset_n d $trunk_ports] {, }]);"
puts $file "  input [join [concat clk reset_n d $trunk_ports] {, }];"
foreach case $cases {
    lassign $case name launch repeater segments load
    set stages [llength $segments]
    for {set index 0} {$index <= $stages} {incr index} { puts $file "  wire ${name}_n$index;" }
    if {$launch eq "port"} {
        puts $file "  $repeater ${name}_launch (.A(${name}_in), .X(${name}_n0));"
    } else {
        puts $file "  $launch ${name}_launch (.CLK(clk), .D(d), .RESET_B(reset_n), .Q(${name}_n0));"
    }
    for {set index 1} {$index < $stages} {incr index} {
        puts $file "  $repeater ${name}_r$index (.A(${name}_n[expr {$index - 1}]), .X(${name}_n$index));"
    }
    puts $file "  $load ${name}_load (.A(${name}_n[expr {$stages - 1}]), .X(${name}_n$stages));"
}
puts $file "endmodule"
close $file
read_verilog $out/chains.v
link_design chains

# PLACEMENT
# The cells of a case stand in a row with the segment lengths between them.
set longest 0.0
foreach case $cases {
    set longest [expr {max($longest, [tcl::mathop::+ {*}[lindex $case 3]])}]
}
set row_pitch 37.8
set die_width [expr {0.48 * ceil(($longest + 100.0) / 0.48)}]
set die_height [expr {$row_pitch * ([llength $cases] + 2)}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area [list 10.08 3.78 [expr {$die_width - 10.08}] [expr {$die_height - 3.78}]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row 1
foreach case $cases {
    lassign $case name launch repeater segments load
    set y [expr {round($row * $row_pitch * $dbu)}]
    set x 20.0
    set names [list ${name}_launch]
    for {set index 1} {$index < [llength $segments]} {incr index} { lappend names ${name}_r$index }
    lappend names ${name}_load
    foreach inst_name $names segment [concat $segments 0] {
        set inst [$block findInst $inst_name]
        $inst setLocation [expr {round($x * $dbu)}] $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + $segment}]
    }
    incr row
}

# WIRES
# Data wires take the platform's signal estimate. A trunk takes Metal4, the
# worse of its two layers, at half the resistance for double width and the
# same capacitance, since double spacing offsets the wider plate. Both get
# sign-off's max RC, capacitance times 1.12.
set cap_factor 1.12
set file [open $platform/setRC.tcl]
set rc_text [read $file]
close $file
if {$trunk} {
    regexp {set_layer_rc -layer Metal4 -resistance (\S+) -capacitance (\S+)} $rc_text -> resistance capacitance
    set resistance [expr {$resistance / 2}]
} else {
    regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> resistance capacitance
}
if {![info exists resistance]} { error "$platform/setRC.tcl: no wire values found" }
set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $cap_factor}]
puts [format "wire %.4f ohm/um, %.4f fF/um" [expr {$resistance * 1000}] [expr {$capacitance * $cap_factor * 1000}]]

# CONSTRAINTS
# Aged slow corner as the SDC sets it: cells late by 1.092, nets by 1.05.
# The registers' clock is ideal with the tree's slew at their pins. A trunk
# is timed as data from its port, at the slew of a trunk buffer's output.
create_clock -name clk -period 6.667 [get_ports clk]
set_clock_transition 0.15 [get_clocks clk]
if {$trunk} {
    set_input_delay 0 -clock clk [get_ports $trunk_ports]
    set_input_transition 0.10 [get_ports $trunk_ports]
}
set_timing_derate -late -cell_delay 1.092
set_timing_derate -late -net_delay 1.05
estimate_parasitics -placement

# REPORT
# Arrival at the load pin from the launch cell's clock pin or input, and the
# worst slew on the way.
puts [format "%-28s %6s %7s %9s %9s" case um stages arrival "max slew"]
foreach case $cases {
    lassign $case name launch repeater segments load
    set pins {}
    for {set index 1} {$index < [llength $segments]} {incr index} { lappend pins [get_pins ${name}_r$index/A] }
    lappend pins [get_pins ${name}_load/A]
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    puts [format "%-28s %6.0f %7d %9.3f %9.3f" $name [tcl::mathop::+ {*}$segments] [llength $segments] $arrival $slew]
}

# Each trunk stage: arrival and slew at the next buffer's input.
if {$trunk} {
    foreach case $cases {
        lassign $case name launch repeater segments load
        set pins {}
        for {set index 1} {$index < [llength $segments]} {incr index} { lappend pins [get_pins ${name}_r$index/A] }
        lappend pins [get_pins ${name}_load/A]
        foreach pin $pins segment $segments {
            puts [format "%-28s segment %6.0f um  arrival %6.3f  slew %6.3f" $name $segment \
                [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}] \
                [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
        }
    }
}
