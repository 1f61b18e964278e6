# Layout picture of the last placed stage, small enough to keep with the documents.
set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
if {$level eq "imc_top"} {
    read_lef $::env(CHAN_VIEWS)/imc_chan.lef
}
read_def $out/5_place.def

# The width sets the size of the file; the partition is long and flat.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/TopMetal2" visible true
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
