source flow/common.tcl
open_stage 11_eco_repair
set block [ord::get_db_block]
set db [ord::get_db]

# FILL
# The start layout's fill cells go back where no new cell has taken their
# sites, under their own names. The gaps left around new cells get new fill.
set restored 0
set dropped 0
set file [open $out/eco_fill.tsv]
set fill_cells_found {}
while {[gets $file line] >= 0} {
    lassign [split $line \t] name master x y orient
    lappend fill_cells_found [list $name $master $x $y $orient]
}
close $file

# A fill cell fits where no placed cell overlaps its box in its row.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    dict lappend boxes $row [list [$box xMin] [$box xMax]]
}
foreach entry $fill_cells_found {
    lassign $entry name master x y orient
    set cell_master [$db findMaster $master]
    set x1 [expr {$x + [$cell_master getWidth]}]
    set row [expr {$y / $row_height}]
    set free 1
    if {[dict exists $boxes $row]} {
        foreach span [dict get $boxes $row] {
            if {[lindex $span 0] < $x1 && [lindex $span 1] > $x} { set free 0; break }
        }
    }
    if {!$free} {
        incr dropped
        puts "fill removed: $name"
        continue
    }
    set inst [odb::dbInst_create $block $cell_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "fill: $restored cells put back, $dropped taken by new cells"
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement

# CHECKS
run_hook final_checks
drt::check_drc -output_file $out/reports/final_drc.rpt
check_antennas -report_file $out/reports/final_antenna.rpt
require_supplies

save_stage 12_eco_final
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
