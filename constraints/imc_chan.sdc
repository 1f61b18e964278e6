# MODE AND CORNER
# With no mode given (the layout flow), scan_en and test_mode stay free and the
# derates are the union of all modes, so that one repair covers every mode.
set sdc_mode ""
set sdc_role ""
if {[info exists ::env(SIGNOFF_MODE)]} { set sdc_mode $::env(SIGNOFF_MODE) }
if {[info exists ::env(SIGNOFF_ROLE)]} { set sdc_role $::env(SIGNOFF_ROLE) }
if {[info exists ::SIGNOFF_MODE]} { set sdc_mode $::SIGNOFF_MODE }
if {[info exists ::SIGNOFF_ROLE]} { set sdc_role $::SIGNOFF_ROLE }
set sdc_shift [expr {$sdc_mode in {shift shift_aged}}]
set sdc_aged [expr {$sdc_mode in {func_aged shift_aged ""}}]

# CLOCK clk
set clk_period [expr {$sdc_shift ? 40.0 : 6.667}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_max_transition 0.4 -clock_path [get_clocks clk]
set_max_transition 0.8 [current_design]

# OCV AND AGING
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# End-of-life aging: every cell 4% slower at the slow corner, only the clock
# cells at the fast corner. The early clock derate stays at 0.95 on purpose.
if {$sdc_aged && $sdc_role eq "fast"} {
    set_timing_derate -late -cell_delay -clock 1.092
} elseif {$sdc_aged} {
    set_timing_derate -late -cell_delay 1.092
}

# TEST CONTROLS
set test_ports [get_ports {scan_en test_mode}]
if {$sdc_mode in {func func_aged}} {
    # Functional modes: scan shift and the reset bypass are off.
    set_case_analysis 0 $test_ports
} elseif {$sdc_shift} {
    # Shift modes: every flop shifts, and the resets come straight from the pin.
    set_case_analysis 1 $test_ports
}

# PORT ENVIRONMENT
# Timing views are written without the driving cell, since it would count in every arc.
if {![info exists ::sdc_no_driver] || !$::sdc_no_driver} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set sample_inputs [get_ports {rx_i[*] rx_q[*]}]
set east_inputs [get_ports {rst_n smp_acc smp_zero frm_start clr adapt tap_clr coef_ana[*] coef_syn[*] cfg_*}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set east_outputs [get_ports {out_i[*] out_q[*] out_valid nrg_data[*] nrg_valid sts_*}]
set scan_outputs [get_ports {scan_out[*]}]
if {$sdc_shift} {
    # Shift budgets allow for 3 mm of wire from the top's south pins to the
    # highest east pin of partition 0.
    set_input_delay {*}$outside -max 13.0 [concat $sample_inputs [get_ports rx_valid] $east_inputs $scan_inputs]
    set_input_delay {*}$outside -min 0.1 [concat $sample_inputs [get_ports rx_valid] $east_inputs $scan_inputs]
    set_output_delay {*}$outside -max 13.0 [concat $east_outputs $scan_outputs]
    set_output_delay {*}$outside -min 0.0 [concat $east_outputs $scan_outputs]
} else {
    # The strobe is shared by four partitions and the frame counter, and runs
    # 1.4 mm from its pin at mid-height to partitions 0 and 3, so its wire in
    # the top takes longer than that of the samples.
    set_input_delay {*}$outside -max 3.3 $sample_inputs
    set_input_delay {*}$outside -min 0.1 $sample_inputs
    set_input_delay {*}$outside -max 4.3 [get_ports rx_valid]
    set_input_delay {*}$outside -min 0.1 [get_ports rx_valid]
    set_input_delay {*}$outside -max 2.2 [concat $east_inputs $scan_inputs]
    set_input_delay {*}$outside -min 0.1 [concat $east_inputs $scan_inputs]
    set_output_delay {*}$outside -max 2.2 [concat $east_outputs $scan_outputs]
    set_output_delay {*}$outside -min 0.0 [concat $east_outputs $scan_outputs]
}
