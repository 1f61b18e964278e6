# Picture of the nets that an ECO rerouted, framed around them.
set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef
}
if {$level eq "imc_top"} {
    read_lef $::env(CHAN_VIEWS)/imc_chan.lef
}
read_def $out/$::env(STAGE).def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FRAME
set nets {}
set file [open $out/eco_changes.tsv]
while {[gets $file line] >= 0} {
    lassign [split $line \t] kind name
    if {$kind eq "rerouted"} { lappend nets $name }
}
close $file
if {![llength $nets]} { error "no rerouted net in $out/eco_changes.tsv" }
set box {}
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    foreach iterm [$net getITerms] {
        set inst_box [[$iterm getInst] getBBox]
        if {![llength $box]} {
            set box [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
        } else {
            set box [list [expr {min([lindex $box 0], [$inst_box xMin])}] [expr {min([lindex $box 1], [$inst_box yMin])}] \
                          [expr {max([lindex $box 2], [$inst_box xMax])}] [expr {max([lindex $box 3], [$inst_box yMax])}]]
        }
    }
}
set margin [expr {10.0 * $dbu}]
set area [lmap value $box sign {-1 -1 1 1} { expr {($value + $sign * $margin) / double($dbu)} }]
puts "eco picture: [llength $nets] nets in [join [lmap value $area { format %.1f $value }] { }] um"

# Only the rerouted nets keep their wires in this session, over the cells
# and on the layers that the change may use.
foreach net [$block getNets] {
    if {[$net getName] ni $nets && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
gui::set_display_controls "Layers/*" visible false
foreach layer $::env(IMAGE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
