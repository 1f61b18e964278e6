# CLOCK clk
# The canceller alone, timed as the partition is in func_aged at the slow
# corner. Only the unit's own synthesis reads this file.
# UNIT_PERIOD shortens the clock to compare the depth of two versions. The
# port delays below stay in ns.
set unit_period 6.667
if {[info exists ::env(UNIT_PERIOD)]} { set unit_period $::env(UNIT_PERIOD) }
create_clock -name clk -period $unit_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# The port budgets below are measured from the registers' clock edge inside
# the partition, so they go on a virtual clock of the same period.
create_clock -name clk_unit -period $unit_period
set_clock_uncertainty -setup 0.22 [get_clocks clk_unit]

# OCV AND AGING
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.092
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
set_case_analysis 0 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# CONTROLS AND FFT PAIRS
# Every input but the SRAM read data leaves a register of another unit of
# the partition (frame sequencer, FFT output registers, reset holding).
# 1.0 ns covers its clock-to-output and a wire across the logic band.
set unit_inputs [get_ports {rst_n clr run phase[*] frm_* fft_*}]
set_input_delay -clock clk_unit -max 1.0 $unit_inputs
set_input_delay -clock clk_unit -min 0.1 $unit_inputs

# SRAM READ DATA
# dout lands in the prefetch registers with no logic between. The macro's
# aged clock-to-output is 5.84 ns, and the layout clocks each macro early by
# 0.3 to 0.5 ns, so 5.4 ns is left to the canceller's side.
set read_data [get_ports {ref_a_dout[*] ref_b_dout[*] tap_a_dout[*] tap_b_dout[*]}]
set_input_delay -clock clk_unit -max 5.4 $read_data
set_input_delay -clock clk_unit -min 0.1 $read_data

# SRAM PINS AND ERROR OUTPUTS
# The SRAM pins pass the memory wrapper's clear select on the way to the
# macro, and the error outputs go to registers of the synthesis bank. 1.5 ns
# covers the select, the wire and the capturing side.
set_output_delay -clock clk_unit -max 1.5 [all_outputs]
set_output_delay -clock clk_unit -min 0.0 [all_outputs]
