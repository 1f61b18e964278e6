source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_final"}]
set mode $::env(MODE)
set corner $::env(CORNER)
set aged [expr {$mode in {func_aged shift_aged}}]

# LAYOUT AND PARASITICS
# One corner a session, with sign-off's own extraction of that corner.
read_libraries [list $corner]
read_db $out/$stage.odb
read_spef $::env(PARASITICS)

# CONSTRAINTS AS SIGN-OFF READS THEM
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(RAW)

# REFERENCE ARRIVALS
# The early and late arrival of a clock's rising edge at a register pin.
proc arrival {clock pin} {
    global corner
    with_output_to_variable text { report_arrival -scene $corner -digits 6 [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at $pin"
    }
    return [list $early $late]
}

# PORT BUDGETS
# Sign-off counts a port delay from its reference register's late clock
# arrival on max paths and from its early arrival on min paths, outputs
# included. The layout tool's timer takes the other side for outputs, so the
# arrivals are added here and the copy names no pin of the layout.
set source [open $::env(RAW)]
set body {}
set references {}
set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] (\[get_ports .*\])$}
while {[gets $source line] >= 0} {
    if {[string match "# generated-by*" $line] || [string match "# libraries*" $line] || [string match "current_design *" $line]} continue
    if {[regexp $pattern $line -> command value clock side pin ports]} {
        if {![dict exists $references $clock]} {
            dict set references $clock [list $pin {*}[arrival $clock $pin]]
        }
        lassign [dict get $references $clock] reference early late
        if {$reference ne $pin} { error "$clock has two reference pins, $reference and $pin" }
        set shift [expr {$side eq "max" ? $late : $early}]
        if {$command eq "set_output_delay"} { set shift [expr {-$shift}] }
        set line [format "%s %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" $command [expr {$value + $shift}] $clock $side $ports]
    }
    if {[regexp {get_pins|get_cells|get_nets|reference_pin} $line]} {
        error "the resolved constraints still name the layout: $line"
    }
    lappend body $line
}
close $source
if {![dict size $references]} { error "no port budget with a reference pin in the constraints" }

# HEADER
set corner_names {slow {slow corner, 1.08 V, 125 C, maximum RC} typ {typical corner, 1.2 V, 25 C, nominal RC} fast {fast corner, 1.32 V, -40 C, minimum RC}}
set header [list \
    "# $level, mode $mode, corner role $corner ([dict get $corner_names $corner])." \
    "# Port delays count from the clock edge at the clock port. Each holds the mean clock" \
    "# arrival that sign-off measured on this layout at this corner: the reference" \
    "# register's late arrival on -max and its early arrival on -min."]
dict for {clock reference} $references {
    lassign $reference pin early late
    lappend header [format "#   %s: %s, early %.4f ns, late %.4f ns" $clock $pin $early $late]
}
if {!$aged} {
    lappend header "# Fresh: 5% OCV on cells and nets (early 0.95, late 1.05), no aging."
} elseif {$corner eq "fast"} {
    lappend header "# Aged at the fast corner: late derate 1.092 (OCV and 4% aging) on clock-path cells" \
        "# only, so the capture clock of every hold check is aged. Data cells keep 1.05."
} else {
    lappend header "# Aged: late derate 1.092 (OCV and 4% aging) on every cell. Nets keep 1.05, and" \
        "# the early derates stay at 0.95."
}
set sink [open $::env(SDC).new w]
puts $sink [join [concat $header $body] "\n"]
close $sink
file rename -force $::env(SDC).new $::env(SDC)
