set folder $::env(HANDOFF)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# KIT AND ABSTRACT
# Only the hand-off folder and the kit are read, as in the SoC's session.
set stdcell [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set view imc_top_${mode}_$corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $folder/lef/imc_top.lef
read_liberty $platform/lib/sg13g2_stdcell_$stdcell.lib
read_liberty $folder/lib/$view.lib

# BOARD NETLIST
# One instance of the abstract, every pin on a port of the same name.
set master [[ord::get_db] findMaster imc_top]
if {$master eq "NULL"} { error "the LEF has no macro imc_top" }
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set bit -1
    regexp {^(.+)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower [$mterm getIoType]]
    if {![dict exists $widths $name] || $bit > [dict get $widths $name]} { dict set widths $name $bit }
}
set declarations {}
set connections {}
dict for {name msb} $widths {
    set range [expr {$msb < 0 ? "" : "\[$msb:0\] "}]
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections "    .$name\($name\)"
}
set board $::env(WORK)/imc_top_board.v
set sink [open $board w]
puts $sink "module imc_top_board ([join [dict keys $widths] {, }]);"
puts $sink [join $declarations "\n"]
puts $sink "  imc_top u_top (\n[join $connections ",\n"]\n  );\nendmodule"
close $sink
read_verilog $board
link_design imc_top_board

# CONSTRAINTS
read_sdc $sdc
# The asynchronous resets have no input delay in the functional modes and
# are bounded by a set_max_delay, which counts as their constraint here.
with_output_to_variable gaps { check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints }
set open {}
foreach line [split $gaps "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set object [get_ports -quiet $name]
    if {$object eq ""} { set object [get_pins $name] }
    with_output_to_variable path { report_checks -path_delay max -through $object }
    if {![regexp {max_delay} $path]} { lappend open $name }
}
foreach {header kind} [regexp -all -inline -line {^Warning: There are \d+ (.*)$} $gaps] {
    if {![string match "input ports missing*" $kind] && ![string match "unconstrained endpoints*" $kind]} { lappend open $header }
}
if {[llength $open]} {
    puts $gaps
    error "$mode at the $corner corner: unconstrained in [file tail $sdc]: [join $open {, }]"
}
puts "constrained: every port of imc_top in $mode at the $corner corner"

# PORT SLACKS
# The worst path from each input and to each output, setup and hold.
proc worst {direction port delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks [lmap end [find_timing_paths $side $port -path_delay $delay -group_path_count 1] { get_property $end slack }]
    if {![llength $slacks]} { return none }
    format %.4f [tcl::mathfunc::min {*}$slacks]
}

set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    set direction [get_property $port direction]
    puts "slack $mode $corner $name setup [worst $direction $port max]"
    puts "slack $mode $corner $name hold [worst $direction $port min]"
}
