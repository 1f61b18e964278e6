# The top's floorplan reads the partition as an abstract and one timing view
# per corner. These come from the placed partition with ideal clocks, so they
# serve the outline and the bank-register fence, not the top's timing.
source flow/common.tcl
set corner $::env(CORNER)
set views $::env(PLAN_VIEWS)
open_stage $::env(STAGE) [list $corner]

write_timing_model -corner $corner -library_name imc_chan_$corner -cell_name imc_chan $views/imc_chan_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/imc_chan.lef
}
