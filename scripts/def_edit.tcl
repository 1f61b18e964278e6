lassign $argv source target
set edits [lrange $argv 2 end]
set file [open $source]
set lines [split [read $file] "\n"]
close $file

# EDITS
set moves {}
set north 0.0
set east 0.0
set widen ""
for {set index 0} {$index < [llength $edits]} {} {
    switch -- [lindex $edits $index] {
        -move {
            # NAME DX DY, in microns
            dict set moves [lindex $edits $index+1] [lrange $edits $index+2 $index+3]
            incr index 4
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
        default { error "unknown edit [lindex $edits $index]" }
    }
}

# OUTLINE AND BLOCKAGES
set dbu ""
set die ""
set widest ""
foreach line $lines {
    regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> dbu
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} { set die [list $x0 $y0 $x1 $y1] }
    if {[regexp {^\s*- PLACEMENT \+ SOFT RECT \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \) ;} $line -> x1]} {
        if {$widest eq "" || $x1 > $widest} { set widest $x1 }
    }
}
if {$dbu eq "" || $die eq ""} { error "$source: no units or die area" }
if {$widen ne "" && $widest eq ""} { error "$source: no soft blockage to widen" }
lassign $die die_x0 die_y0 die_x1 die_y1
set grow_north [expr {round($north * $dbu)}]
set grow_east [expr {round($east * $dbu)}]

# COPY
set section ""
set moved {}
set pins_moved 0
set reach {}
set output {}
foreach line $lines {
    if {[regexp {^(PINS|COMPONENTS|BLOCKAGES) } $line -> name]} { set section $name }
    if {[regexp {^END } $line]} { set section "" }
    if {[string match "DIEAREA *" $line]} {
        set line "DIEAREA ( $die_x0 $die_y0 ) ( [expr {$die_x1 + $grow_east}] [expr {$die_y1 + $grow_north}] ) ;"
    } elseif {$section eq "PINS" && [regexp {^\s*- } $line]} {
        set reach {}
    } elseif {$section eq "PINS" && [regexp {^\s*\+ LAYER \S+ \( -?\d+ -?\d+ \) \( (-?\d+) (-?\d+) \)} $line -> bx1 by1]} {
        lappend reach $bx1 $by1
    } elseif {$section eq "PINS" && [regexp {^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) N ;)$} $line -> head x y tail]} {
        # A pin stands on an edge when one of its shapes reaches it.
        set east_pin 0
        set north_pin 0
        foreach {bx1 by1} $reach {
            if {$x + $bx1 == $die_x1} { set east_pin 1 }
            if {$y + $by1 == $die_y1} { set north_pin 1 }
        }
        if {$east_pin || $north_pin} { incr pins_moved }
        if {$east_pin} { incr x $grow_east }
        if {$north_pin} { incr y $grow_north }
        set line "$head$x $y$tail"
    } elseif {$section eq "COMPONENTS" && [regexp {^(\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$} $line -> head name x y tail]
              && [dict exists $moves $name]} {
        lassign [dict get $moves $name] dx dy
        set line "$head[expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]$tail"
        lappend moved $name
    } elseif {$section eq "BLOCKAGES" && $widen ne ""
              && [regexp {^(\s*- PLACEMENT \+ SOFT RECT \( -?\d+ -?\d+ \) \( )(-?\d+)( -?\d+ \) ;)$} $line -> head x1 tail] && $x1 == $widest} {
        set line "$head[expr {$x1 + round($widen * $dbu)}]$tail"
    }
    lappend output $line
}
foreach name [dict keys $moves] {
    if {$name ni $moved} { error "$source: no component $name" }
}

set file [open $target w]
puts -nonewline $file [join $output "\n"]
close $file
puts "$target: [llength $moved] components moved, $pins_moved pins on the grown edges"
