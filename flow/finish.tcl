source flow/common.tcl
open_stage 8_trunk

# FILL
# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
run_hook final_checks
drt::check_drc -output_file $out/reports/final_drc.rpt
check_antennas -report_file $out/reports/final_antenna.rpt
require_supplies

save_stage 9_final
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
