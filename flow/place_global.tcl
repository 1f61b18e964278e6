source flow/common.tcl

# RC CORNERS
# Placement times on the kit's nominal wires. At max RC its repair filled the
# rows past the floorplan's band (0.606 against 0.60, run 36); the tree stage
# and later ones repair at sign-off's corners.
unset -nocomplain rc_corners

open_stage 3_grid
plan_sram_advance
set_routing_layers -signal $signal_layers

# TIE CELLS
# Every tied pin gets its own tie cell beside it before the first placement.
# A shared tie net would be buffered across the die, and the flow's timer
# skips slew on constant nets where sign-off does not.
repair_tie_fanout -separation $tie_separation

# PORT BUFFERS
# Every port that switches meets a buffer of its own, which later repairs keep.
buffer_ports -inputs -outputs

# SPARE CELLS
source flow/spare_cells.tcl

# FIRST PLACEMENT
# Timing weights the nets. Where the level sets rough_buffers, the buffers
# that its repair puts in while the cells still lie rough are kept only below
# that overflow (0 keeps none), and the repair after legalization buffers the
# placed wires instead.
set placement_options {}
if {[info exists rough_buffers]} { lappend placement_options -keep_resize_below_overflow $rough_buffers }
global_placement -timing_driven -routability_driven -density $place_density {*}$placement_options

# SCAN CHAINS
source flow/scan_stitch.tcl

# GATED GROUPS
# The placer does not pull on clock nets, so the registers behind one clock
# gate spread with their data loads, and the gate lands among them by chance.
# Where the level names gated units, each gate and its registers get a fence
# of their own for the second placement, centred on where the first one put
# the registers. Fences that would overlap are joined into one.
if {[info exists gated_units]} { source flow/gated_groups.tcl }

# SECOND PLACEMENT
global_placement -incremental -routability_driven -density $place_density

# FENCES
# A fence holds its cells only through global placement. Repair and tree
# buffers join no group, so they would be legalized outside it, away from
# the cells they serve.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

require_constrained
save_stage 4_gplace
