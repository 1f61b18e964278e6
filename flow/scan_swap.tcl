# Every plain flop becomes its scan twin in place, with its name kept.
# The scan enable goes on now and the scan data pins are stitched after the
# first global placement.
set block [ord::get_db_block]
set scan_cell [[ord::get_db] findMaster $scan_master]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
# The two cells differ in their pins, so each flop is made anew on the same nets.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK RESET_B Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_cell $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

# No other flop may be left outside the chains.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $scan_master} continue
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] eq "CLK" && [string match sg13g2_*df* [$master getName]]} {
            error "flop [$inst getName] ([$master getName]) has no scan twin"
        }
    }
}
