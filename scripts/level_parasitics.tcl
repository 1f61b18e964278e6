source flow/common.tcl
read_libraries {slow}

# The stage's database holds the wire estimate's via resistance of 2 ohm a
# cut, a tenth of the kit's, which an extraction from it would take. The DEF
# read over the technology LEF keeps the kit's values, as sign-off has them.
read_def $out/$::env(STAGE).def

# EXTRACTION
# A routed stage is extracted; a placed one gets the placer's estimate.
set nominal $::env(SPEF).nominal
if {$::env(ROUTED)} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $nominal
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $nominal
}

# RC CORNER
# The rules are nominal only. As in sign-off, max RC is their capacitance
# times 1.12 and min RC times 0.88, with the resistance unchanged. Max RC
# goes with the slow corner and min RC with the fast one.
set rc $::env(RC)
set capacitance_scale [dict get {max 1.12 nom 1.0 min 0.88} $rc]
set source [open $nominal]
set target [open $::env(SPEF) w]
set scaled 0
while {[gets $source line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [format %.6g [expr {$value * $capacitance_scale}]] $unit"
        set scaled 1
    }
    puts $target $line
}
close $source
close $target
file delete $nominal
if {!$scaled} { error "no *C_UNIT line in $nominal" }
puts "rc corner $rc: capacitance times $capacitance_scale"

write_verilog $::env(NETLIST)
