source flow/common.tcl
set corner $::env(CORNER)
set views $::env(PLAN_VIEWS)
open_stage $::env(STAGE) [list $corner]

# The placed partition has ideal clocks and no wires, so these views serve
# the top's outline and its bank-register fence, never its timing.
write_timing_model -corner $corner -library_name imc_chan_$corner -cell_name imc_chan $views/imc_chan_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/imc_chan.lef
}
