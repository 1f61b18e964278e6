lassign $argv source target
set edits [lrange $argv 2 end]
set file [open $source]
set lines [split [read $file] "\n"]
close $file

# EDITS
# Components are named by a glob pattern on the name as the DEF writes it,
# which must match exactly one component. Distances are in microns.
set moves {}
set places {}
set swaps {}
set orients {}
set north 0.0
set east 0.0
set widen ""
set pin_moves {}
set pin_layers {}
set row_step 0
set disconnects {}
for {set index 0} {$index < [llength $edits]} {} {
    set option [lindex $edits $index]
    switch -- $option {
        -move {
            # PATTERN DX DY
            lappend moves [lindex $edits $index+1] [lrange $edits $index+2 $index+3]
            incr index 4
        }
        -move-to {
            # PATTERN REFERENCE DX DY: the origin put at the reference's origin plus DX DY
            lappend places [lindex $edits $index+1] [lrange $edits $index+2 $index+4]
            incr index 5
        }
        -swap {
            # PATTERN PATTERN: the two origins exchanged
            lappend swaps [lrange $edits $index+1 $index+2]
            incr index 3
        }
        -orient {
            # PATTERN ORIENTATION, in DEF's terms (N, FN, FS, ...)
            lappend orients [lindex $edits $index+1] [lindex $edits $index+2]
            incr index 3
        }
        -grow {
            # NORTH EAST: the die's edges move, and the pins on them
            lassign [lrange $edits $index+1 $index+2] north east
            incr index 3
        }
        -widen {
            # DX: the soft blockage that reaches furthest east
            set widen [lindex $edits $index+1]
            incr index 2
        }
        -pin {
            # NAME DX DY
            dict set pin_moves [lindex $edits $index+1] [lrange $edits $index+2 $index+3]
            incr index 4
        }
        -pin-layer {
            # NAME LAYER
            dict set pin_layers [lindex $edits $index+1] [lindex $edits $index+2]
            incr index 3
        }
        -drop-rows {
            # N: every Nth row taken out
            set row_step [lindex $edits $index+1]
            incr index 2
        }
        -disconnect {
            # PATTERN PIN: the first such connection in NETS taken off its net
            lappend disconnects [lrange $edits $index+1 $index+2]
            incr index 3
        }
        default { error "unknown edit $option" }
    }
    if {$index > [llength $edits]} { error "edit $option is missing a value" }
}

# OUTLINE, BLOCKAGES, ROWS AND COMPONENTS
# A copy of a placed partition has some 250,000 lines, so a line is matched
# only in the section where its edit can apply.
set component_pattern {^(\s*- (\S+) \S+ (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)(.*)$}
set component_patterns [concat [dict keys $moves] [dict keys $places] [lmap where [dict values $places] { lindex $where 0 }] \
    {*}$swaps [dict keys $orients]]
set edit_components [llength $component_patterns]
set dbu ""
set die ""
set widest ""
set origins {}
set row_bottoms {}
set section ""
foreach line $lines {
    if {[regexp {^([A-Z]+) } $line -> word]} {
        switch -- $word {
            UNITS { regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> dbu }
            DIEAREA {
                if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} { set die [list $x0 $y0 $x1 $y1] }
            }
            ROW { lappend row_bottoms [lindex $line 4] }
            END { set section "" }
            default { set section $word }
        }
        continue
    }
    if {$section eq "BLOCKAGES" && [regexp {^\s*- PLACEMENT \+ SOFT RECT \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \) ;} $line -> x1]} {
        if {$widest eq "" || $x1 > $widest} { set widest $x1 }
    } elseif {$section eq "COMPONENTS" && $edit_components && [regexp {^\s*- (\S+) } $line -> name]} {
        foreach pattern $component_patterns {
            if {[string match $pattern $name] && [regexp $component_pattern $line -> - - x y]} { dict set origins $name [list $x $y] }
        }
    }
}
if {$dbu eq "" || $die eq ""} { error "$source: no units or die area" }
if {$widen ne "" && $widest eq ""} { error "$source: no soft blockage to widen" }
lassign $die die_x0 die_y0 die_x1 die_y1
set grow_north [expr {round($north * $dbu)}]
set grow_east [expr {round($east * $dbu)}]

# The southmost and northmost rows stay, since they bound the core.
set row_bounds {}
if {[llength $row_bottoms]} {
    set row_bounds [list [tcl::mathfunc::min {*}$row_bottoms] [tcl::mathfunc::max {*}$row_bottoms]]
}

proc component {pattern} {
    set found [lsearch -all -inline -glob [dict keys $::origins] $pattern]
    if {[llength $found] != 1} { error "$::source: $pattern matches [llength $found] components" }
    return [lindex $found 0]
}

# New origins, by component name
set targets {}
foreach {pattern offset} $moves {
    set name [component $pattern]
    lassign [dict get $origins $name] x y
    lassign $offset dx dy
    dict set targets $name [list [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]]
}
foreach {pattern where} $places {
    set name [component $pattern]
    lassign $where reference dx dy
    lassign [dict get $origins [component $reference]] x y
    dict set targets $name [list [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]]
}
foreach pair $swaps {
    lassign [lmap pattern $pair { component $pattern }] first second
    dict set targets $first [dict get $origins $second]
    dict set targets $second [dict get $origins $first]
}
set turns {}
foreach {pattern orient} $orients {
    dict set turns [component $pattern] $orient
}

# COPY
set section ""
set changed {}
set pins_moved 0
set pin_name ""
set reach {}
set rows 0
set rows_dropped 0
set output {}
foreach line $lines {
    if {[regexp {^([A-Z]+) } $line -> word]} {
        switch -- $word {
            DIEAREA {
                set line "DIEAREA ( $die_x0 $die_y0 ) ( [expr {$die_x1 + $grow_east}] [expr {$die_y1 + $grow_north}] ) ;"
            }
            ROW {
                incr rows
                if {$row_step > 0 && $rows % $row_step == 0 && [lindex $line 4] ni $row_bounds} {
                    incr rows_dropped
                    continue
                }
            }
            END { set section "" }
            default { set section $word }
        }
        lappend output $line
        continue
    }
    switch -- $section {
        PINS {
            if {[regexp {^\s*- (\S+) } $line -> pin_name]} {
                set reach {}
            } elseif {[regexp {^(\s*\+ LAYER )(\S+)( \( -?\d+ -?\d+ \) \( (-?\d+) (-?\d+) \).*)$} $line -> head layer tail bx1 by1]} {
                lappend reach $bx1 $by1
                if {[dict exists $pin_layers $pin_name]} {
                    set line "$head[dict get $pin_layers $pin_name]$tail"
                    lappend changed "pin $pin_name"
                }
            } elseif {[regexp {^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;)$} $line -> head x y tail]} {
                # A pin stands on an edge when one of its shapes reaches it.
                set east_pin 0
                set north_pin 0
                foreach {bx1 by1} $reach {
                    if {$x + $bx1 == $die_x1} { set east_pin 1 }
                    if {$y + $by1 == $die_y1} { set north_pin 1 }
                }
                if {($east_pin && $grow_east) || ($north_pin && $grow_north)} { incr pins_moved }
                if {$east_pin} { incr x $grow_east }
                if {$north_pin} { incr y $grow_north }
                if {[dict exists $pin_moves $pin_name]} {
                    lassign [dict get $pin_moves $pin_name] dx dy
                    incr x [expr {round($dx * $dbu)}]
                    incr y [expr {round($dy * $dbu)}]
                    lappend changed "pin $pin_name"
                }
                set line "$head$x $y$tail"
            }
        }
        COMPONENTS {
            if {$edit_components && [regexp {^\s*- (\S+) } $line -> name]
                && ([dict exists $targets $name] || [dict exists $turns $name])
                && [regexp $component_pattern $line -> head name x y middle orient tail]} {
                if {[dict exists $targets $name]} { lassign [dict get $targets $name] x y }
                if {[dict exists $turns $name]} { set orient [dict get $turns $name] }
                set line "$head$x $y$middle$orient$tail"
                lappend changed $name
            }
        }
        BLOCKAGES {
            if {$widen ne "" && [regexp {^(\s*- PLACEMENT \+ SOFT RECT \( -?\d+ -?\d+ \) \( )(-?\d+)( -?\d+ \) ;)$} $line -> head x1 tail]
                && $x1 == $widest} {
                set line "$head[expr {$x1 + round($widen * $dbu)}]$tail"
            }
        }
        NETS {
            set kept {}
            foreach pending $disconnects {
                lassign $pending pattern pin
                set done 0
                if {[string first " $pin )" $line] >= 0} {
                    foreach connection [regexp -all -inline {\( \S+ \S+ \)} $line] {
                        lassign [split [string range $connection 2 end-2]] instance instance_pin
                        if {$instance_pin eq $pin && [string match $pattern $instance]} {
                            set at [string first $connection $line]
                            set line [string replace $line $at [expr {$at + [string length $connection] - 1}]]
                            lappend changed "$instance $pin"
                            set done 1
                            break
                        }
                    }
                }
                if {!$done} { lappend kept $pending }
            }
            set disconnects $kept
        }
    }
    lappend output $line
}

# Every edit must have found its object.
foreach name [concat [dict keys $targets] [dict keys $turns]] {
    if {$name ni $changed} { error "$source: component $name not rewritten" }
}
foreach name [concat [dict keys $pin_moves] [dict keys $pin_layers]] {
    if {"pin $name" ni $changed} { error "$source: no pin $name" }
}
if {[llength $disconnects]} { error "$source: no connection [join $disconnects {, }]" }
if {$row_step > 0 && $rows_dropped == 0} { error "$source: no row dropped" }

set file [open $target w]
puts -nonewline $file [join $output "\n"]
close $file
puts "$target: changed [llength [lsort -unique $changed]] objects ([join [lrange [lsort -unique $changed] 0 5] {, }]),\
    $pins_moved pins on the grown edges, $rows_dropped rows dropped"
