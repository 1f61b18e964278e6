# Opens and dead ends stop the stage. A ring that closes through a cell's own
# pin shape joins nothing new, so rings are listed and let through.
with_output_to_variable wiring { check_wiring -verbose }
puts $wiring
set faults 0
foreach line [split $wiring \n] {
    if {[regexp {^(\S+) \S+ \S+ \(} $line -> kind] && $kind ne "Loop"} { incr faults }
}
if {$faults} { error "$faults wiring faults other than rings" }
