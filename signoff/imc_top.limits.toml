# Springer-IMC top level: four imc_chan partitions and the top logic.
# Release 3.0 is the 150 MHz grade. The SoC side of each port keeps the delay
# in ns that it has at 136 MHz, so the block keeps less of each period.
# Release 4.0 keeps that grade within release 2.1's power at 136 MHz.
# Release 5.0 is release 4.0 with three of the four SRAMs single-port, about 5% smaller.
# Release 5.1 is release 5.0 with ECO 3, a metal-only change at both levels, under these limits.
# Release 6.0 is the portrait derivative of release 5.1, under these limits.
# Release 7.0 is the two-lane derivative (NLMS_LANES = 2) on the requirements' outline.
# Its die goal joins these limits once the first synthesis at two lanes sets the outline.
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                   # top logic alone; twice the estimate of 12,000

[limits]
ir_drop_pct = 1.0               # the top grid's share of the 3% per rail; each partition takes 2.0%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 0.8               # data nets; clock nets 0.4 ns in the SDC

[[timing.clock]]
name = "clk"
modes = ["func", "func_aged"]
period_ns = 6.667                # 150 MHz speed grade
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "bus_clk"
modes = ["func", "func_aged"]
period_ns = 13.334               # clk divided by two
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift", "shift_aged"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "rx*"
modes = ["func", "func_aged"]
input_ns = [0.1, 2.9]

[[timing.port]]
name = "out*"
modes = ["func", "func_aged"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "s_axi_*"
modes = ["func", "func_aged"]
input_ns = [0.1, 6.6]
output_ns = [0.0, 6.6]

[[timing.port]]
name = "chirp_start"
modes = ["func", "func_aged"]
input_ns = [0.1, 3.3]

[[timing.port]]
name = "*"                      # scan shift at 25 MHz: every port, test ports included
modes = ["shift", "shift_aged"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

[[goal]]
figure = "bench_latency_cycles"         # FIGURE latency_cycles, equal on all four channels
min = 1024
max = 1024

[[goal]]
figure = "bench_sample_interval_cycles" # FIGURE sample_interval_cycles, longest gap between output samples
max = 12

[[goal]]
figure = "power_mw"                     # whole block with its four partitions, sustained workload at 150 MHz, typical corner; 165.88 mW at 136 MHz in release 2.1
max = 165.8
