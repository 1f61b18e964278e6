include = "signoff/imc_chan.limits.toml"
design = "designs/imc_chan_eco.json"

[files]
synth = "build/imc_chan_eco/synth.v"
def = "build/imc_chan_eco/final.def"
gds = "build/imc_chan_eco/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/imc_chan.sdc"]

[[mode]]
name = "func_aged"
sdc = ["constraints/imc_chan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imc_chan.sdc"]

[[mode]]
name = "shift_aged"
sdc = ["constraints/imc_chan.sdc"]

# Port budgets, derived from the top's in the floorplan section of the specification.
[[timing.port]]
name = "rx_valid"
modes = ["func", "func_aged"]
input_ns = [0.1, 3.8]

[[timing.port]]
name = "rx_*"
modes = ["func", "func_aged"]
input_ns = [0.1, 3.3]

[[timing.port]]
name = "*"
modes = ["func", "func_aged"]
input_ns = [0.1, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = "*"
modes = ["shift", "shift_aged"]
input_ns = [0.1, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched by location after the first global placement"

# A metal-only change of release 5.0: the same cells in the same places, fill
# included, with wires and vias changed on Metal1 to Metal3 only.
[frozen]
start = "build/imc_chan/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3"]
reason = "release 5.1 is built from release 5.0's spare cells by changing Metal1 to Metal3 and the vias between them"

# Metal only: no cell may be added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
