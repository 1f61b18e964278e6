source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_final"}]
read_libraries {slow}
read_db $out/$stage.odb
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# A master with supply pins alone (fill, decap) carries no signal, so the
# timing and simulation netlist leaves it out. Tie cells and antenna diodes
# stay, since they load or drive signal nets.
set physical {}
set placed 0
set supply_pins 0
foreach inst [$block getInsts] {
    incr placed
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 } else { incr supply_pins }
    }
    if {!$signal} { dict incr physical [$master getName] }
}

# NETLISTS
set timing $::env(TIMING_NETLIST)
set lvs $::env(LVS_NETLIST)
write_verilog -remove_cells [dict keys $physical] $timing.new
write_verilog -include_pwr_gnd $lvs.new

# CONTENTS
# Instances are counted in the written files, so a writer that drops or
# keeps the wrong cells stops the target.
proc instances {file} {
    set count 0
    set partitions 0
    set supplies 0
    set source [open $file]
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+\s|\S+)\s*\(} $line -> master name] && $master ni {module input output inout wire}} {
            incr count
            if {$master eq "imc_chan"} { incr partitions }
        }
        incr supplies [regexp -all {\.\\?(VDD|VSS)\S*\s*\(} $line]
    }
    close $source
    return [list $count $partitions $supplies]
}
set removed [tcl::mathop::+ 0 {*}[dict values $physical]]
lassign [instances $timing.new] timing_count timing_partitions timing_supplies
lassign [instances $lvs.new] lvs_count lvs_partitions lvs_supplies
puts "placed instances: $placed, physical-only: $removed ([join [dict keys $physical] {, }])"
puts "timing netlist: $timing_count instances, $timing_partitions partitions"
puts "LVS netlist: $lvs_count instances, $lvs_partitions partitions, $lvs_supplies supply connections"
if {$timing_count != $placed - $removed} { error "timing netlist holds $timing_count instances, not [expr {$placed - $removed}]" }
if {$lvs_count != $placed} { error "LVS netlist holds $lvs_count instances, not $placed" }
if {$lvs_supplies != $supply_pins} { error "LVS netlist connects $lvs_supplies supply pins of $supply_pins" }
if {$timing_supplies} { error "timing netlist has supply connections" }
set expected [expr {$level eq "imc_top" ? 4 : 0}]
if {$timing_partitions != $expected || $lvs_partitions != $expected} {
    error "$level netlists instantiate imc_chan $timing_partitions and $lvs_partitions times, not $expected"
}
file rename -force $timing.new $timing
file rename -force $lvs.new $lvs
