# Springer-IMC receive-channel partition, placed four times in imc_top.
# Port budgets of the partition follow from the top's and are the project's own.
# Release 3.0 is the 150 MHz grade, which also covers the 136 MHz grade (7.35 ns)
# of release 2.1: setup gains period there, and hold does not depend on it.
# Release 4.0 keeps that grade within release 2.1's power at 136 MHz.
# Release 5.0 is release 4.0 with three of the four SRAMs single-port, about 5% smaller.
# Release 5.1 is release 5.0 with ECO 3, a metal-only change at both levels, under these limits.
# Release 6.0 is the portrait derivative of release 5.1, under these limits.
# Release 7.0 is the two-lane derivative (NLMS_LANES = 2) on the requirements' outline.
# Its die goal joins these limits once the first synthesis at two lanes sets the outline.
kind = "block"
kit = "ihp-sg13g2"
cells = 40000                   # twice the estimate of 20,000; size allows 1.5 times this

[limits]
ir_drop_pct = 2.0               # the partition's share of the 3% per rail; the top's grid takes 1.0%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8               # data nets; clock nets 0.4 ns in the SDC

[[timing.clock]]
name = "clk"
modes = ["func", "func_aged"]
period_ns = 6.667                # 150 MHz speed grade
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift", "shift_aged"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[goal]]
figure = "power_mw"                     # sustained workload at 150 MHz, typical corner; 39.08 mW at 136 MHz in release 2.1
max = 39.0
