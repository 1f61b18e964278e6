source flow/common.tcl
read_libraries {slow}
read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]
set clocks {clk bus_clk}

# CELL KINDS
# A register is a sequential library cell, a clock gate one with a gated
# clock output, and a box a hardened block.
proc kind {inst} {
    global kinds
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists kinds($name)]} {
        if {[$master isBlock]} {
            set kinds($name) box
        } elseif {[$master findMTerm GCLK] ne "NULL"} {
            set kinds($name) gate
        } elseif {[get_property [lindex [get_lib_cells */$name] 0] is_sequential]} {
            set kinds($name) register
        } else {
            set kinds($name) logic
        }
    }
    return $kinds($name)
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# CLOCK DOMAINS
# Back from a clock pin through buffers, inverters and clock gates to a port.
proc domain {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set iterm [driver $net]
        if {$iterm eq ""} { return "" }
        set inst [$iterm getInst]
        if {[kind $inst] eq "gate"} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [lmap input [$inst getITerms] {
            expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? $input : [continue]}
        }]
        if {[kind $inst] ne "logic" || [llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# A box takes the domain of the one clock port among its inputs.
proc box_domain {inst} {
    global clocks
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set root [domain [$iterm getNet]]
        if {$root in $clocks && $root ni $found} { lappend found $root }
    }
    if {[llength $found] != 1} { error "box [$inst getName] has clocks {$found}" }
    return [lindex $found 0]
}

proc inst_domain {inst} {
    global domains clocks
    set name [$inst getName]
    if {![info exists domains($name)]} {
        if {[kind $inst] eq "box"} {
            set domains($name) [box_domain $inst]
        } else {
            set domains($name) [domain [[$inst findITerm CLK] getNet]]
            if {$domains($name) ni $clocks} { error "clock of $name is not traced to a clock port ('$domains($name)')" }
        }
    }
    return $domains($name)
}

# A net is constant when buffers alone lead back to a tie cell.
proc constant {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} { return 0 }
        set iterm [driver $net]
        if {$iterm eq ""} { error "net [$net getName] has no driver" }
        set inst [$iterm getInst]
        if {[string match *tie* [[$inst getMaster] getName]]} { return 1 }
        set inputs [lmap input [$inst getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
        if {[kind $inst] ne "logic" || [llength $inputs] != 1} { return 0 }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# Registers of the other domain that a net reaches through logic alone.
# Scan data and enables are left out: they only shift, with both clocks alike.
proc reached {start home} {
    set queue [list $start]
    set seen [dict create [$start getName] 1]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            switch [kind $inst] {
                logic {
                    foreach output [$inst getITerms] {
                        set next [$output getNet]
                        if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $seen [$next getName]]} continue
                        dict set seen [$next getName] 1
                        lappend queue $next
                    }
                }
                default {
                    if {$pin in {CLK SCD SCE}} continue
                    if {[inst_domain $inst] ne $home} { lappend found "[$inst getName]/$pin" }
                }
            }
        }
    }
    return $found
}

# SOURCES
# Every register with an asynchronous clear or preset on a live net, and
# every output of a box, whose registers reset on their asynchronous pins.
set sources 0
set crossings {}
foreach inst [$block getInsts] {
    switch [kind $inst] {
        register {
            set live 0
            foreach pin {RESET_B SET_B} {
                set iterm [$inst findITerm $pin]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![constant [$iterm getNet]]} { set live 1 }
            }
            if {!$live} continue
            set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        }
        box {
            set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        }
        default continue
    }
    incr sources
    set home [inst_domain $inst]
    foreach output $outputs {
        if {[$output getNet] eq "NULL"} continue
        foreach end [reached [$output getNet] $home] {
            lappend crossings "[$inst getName]/[[$output getMTerm] getName] ($home) -> $end"
        }
    }
}

# REPORT
foreach line $crossings { puts "crossing: $line" }
puts "asynchronously reset sources: $sources"
puts "reaching the other clock: [llength $crossings]"
if {$sources == 0} { error "no asynchronously reset register found" }
if {[llength $crossings]} { error "[llength $crossings] asynchronously reset outputs reach the other clock domain" }
