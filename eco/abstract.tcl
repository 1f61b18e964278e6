# Each corner gets a session of its own, or the fast view would carry the slow
# clock-to-output and hide hold misses at the top. The view is written without
# the driving cell on the ports, which would count in every arc.
source flow/common.tcl
set corner $::env(CORNER)
set views $::env(CHAN_VIEWS)
set sdc_no_driver 1
open_stage $::env(STAGE) [list $corner]
read_spef $::env(SPEF)

write_timing_model -corner $corner -library_name imc_chan_$corner -cell_name imc_chan $views/imc_chan_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/imc_chan.lef
}
