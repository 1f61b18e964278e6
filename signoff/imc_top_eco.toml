include = ["signoff/imc_top.limits.toml", "signoff/imc_top.feed.toml"]
design = "designs/imc_top_eco.json"
related_clocks = [["clk", "bus_clk"]]

[files]
synth = "build/imc_top_eco/synth.v"
def = "build/imc_top_eco/final.def"
gds = "build/imc_top_eco/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "imc_chan"
lef = "build/imc_chan_eco/views/imc_chan.lef"
gds = "build/imc_chan_eco/final.gds"
lib = { slow = "build/imc_chan_eco/views/imc_chan_slow.lib", typical = "build/imc_chan_eco/views/imc_chan_typ.lib", fast = "build/imc_chan_eco/views/imc_chan_fast.lib" }
report = "build/signoff/imc_chan_eco/report.json"

[[mode]]
name = "func"
sdc = ["constraints/imc_top.sdc"]

[[mode]]
name = "func_aged"
sdc = ["constraints/imc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imc_top.sdc"]

[[mode]]
name = "shift_aged"
sdc = ["constraints/imc_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and its two chains, one for each clock, are stitched by location after the first global placement"

# In the functional modes the scan ports carry no data. They get a budget of
# 2.0 ns, so that every port stays constrained.
[[timing.port]]
name = "scan_*"
modes = ["func", "func_aged"]
input_ns = [0.1, 2.0]
output_ns = [0.0, 2.0]

# The register bank decodes word addresses (bits 11:2).
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word at a word-aligned offset, so the byte address bits 1:0 are not decoded"

# Under test_mode the rst_n pin drives every reset of both domains directly,
# so that shift and capture control them; the synchronizers are bypassed.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "shift_aged"]
reason = "test-mode bypass of the reset synchronizers; rst_n is a timed input at 40 ns in shift"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_rst_sync_clk.*"]
modes = ["func", "func_aged"]
reason = "asynchronous reset pin of the clk domain, sampled by its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["bus_rst_n"]
to = ["u_rst_sync_bus.*"]
modes = ["func", "func_aged"]
reason = "asynchronous reset pin of the bus_clk domain, sampled by its two-stage synchronizer"

# Register writes at the edges of the boundary decision's windows, with the
# channel mask set, on both bus_clk phases of the frame grid.
[[extra_bench]]
top = "decision_window_tb"
files = ["tests/bench/decision_window_tb.sv"]
inc = ["rtl"]
plusargs = ["+boundary=bus", "+boundary=between"]

# A metal-only change of release 5.0: the same cells in the same places, fill
# included, with wires and vias changed on Metal1 to Metal3 only.
[frozen]
start = "build/imc_top/final.def"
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
