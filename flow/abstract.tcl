# Timing view of the placed partition for one corner, and its LEF abstract.
# Before the clock tree the view counts the clock as ideal.
# Each corner gets a session of its own, or the fast view would carry the slow
# clock-to-output and hide hold misses at the top.
source flow/common.tcl
set corner $::env(CORNER)
set views $::env(CHAN_VIEWS)
set sdc_no_driver 1
open_stage 5_place [list $corner]
estimate_parasitics -placement

write_timing_model -corner $corner -library_name imc_chan_$corner -cell_name imc_chan $views/imc_chan_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/imc_chan.lef
}
