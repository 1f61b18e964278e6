# A measurement, not a check: how many nets cross each horizontal cut of the
# top's column and gap, against the vertical tracks there, for choosing the
# mid-height fence and the first placement density.

# INPUT
# The layout tool's database cannot be read here, so a stage's DEF is read
# with the kit's LEF files and the partition's abstract.
foreach lef $::env(KIT_LEFS) {
    if {![file readable $lef]} { error "$lef: missing" }
    read_lef $lef
}
set source $::env(PLACED_DEF)
if {![file readable $source]} { error "$source: missing" }
read_def $source
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# COLUMN
# The column and gap start at the east edge of the partitions and end at the
# core's east edge. Partitions block every signal layer, so a net that joins
# points at different heights east of them runs upright there.
set partition_east 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set partition_east [expr {max($partition_east, [[$inst getBBox] xMax] / $dbu)}]
    }
}
if {$partition_east == 0.0} { error "no partition in $source" }
set core [$block getCoreArea]
set column_east [expr {[$core xMax] / $dbu}]
set width [expr {$column_east - $partition_east}]

# Vertical tracks over that width on the upright layers, less the share that
# the router's layer adjustments hold back.
set supply 0.0
set supply_text {}
foreach {layer pitch adjustment} $::env(UPRIGHT_LAYERS) {
    set tracks [expr {floor($width / $pitch) * (1.0 - $adjustment)}]
    set supply [expr {$supply + $tracks}]
    lappend supply_text [format "%s %.0f" $layer $tracks]
}

# NET SPANS
# A net's span is the height range of its pins east of the partitions and of
# the partition pins it reaches there.
set spans {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set low ""
    set high ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set box [$iterm getBBox]
        } else {
            set box [$inst getBBox]
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$x < $partition_east - 50.0 && ![[$inst getMaster] isBlock]} continue
        if {$low eq "" || $y < $low} { set low $y }
        if {$high eq "" || $y > $high} { set high $y }
    }
    if {$low ne "" && $high - $low > 1.0} { lappend spans [list $low $high] }
}

# CUTS
set die [$block getDieArea]
set step [expr {[info exists ::env(CUT_STEP)] ? $::env(CUT_STEP) : 75.6}]
puts [format "column and gap %.2f um wide from x = %.2f; upright tracks %.0f (%s)" $width $partition_east $supply [join $supply_text {, }]]
puts "     y um   nets  share of tracks"
set peak 0
set peak_y 0.0
for {set y [expr {[$core yMin] / $dbu + $step / 2}]} {$y < [$core yMax] / $dbu} {set y [expr {$y + $step}]} {
    set count 0
    foreach span $spans {
        if {[lindex $span 0] < $y && [lindex $span 1] > $y} { incr count }
    }
    if {$count > $peak} {
        set peak $count
        set peak_y $y
    }
    puts [format "%9.1f %6d  %5.3f" $y $count [expr {$count / $supply}]]
}
puts [format "peak %d nets at y = %.1f um, %.3f of the upright tracks" $peak $peak_y [expr {$peak / $supply}]]
