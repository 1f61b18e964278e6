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

# CLOCK bus_clk
# bus_clk is clk divided by two outside the block and enters on its own pin.
# Both clocks start at time zero, so every crossing is timed as synchronous.
set bus_period [expr {$sdc_shift ? 40.0 : 2 * $clk_period}]
create_clock -name bus_clk -period $bus_period -waveform [list 0 [expr {$bus_period / 2}]] [get_ports bus_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The layout flow (no mode) repairs the paths between the clocks to the skew
# that the integration notes allow between the SoC's clk and bus_clk pins,
# 0.270 ns late and 0.234 ns early, on top of the uncertainty, so that flat
# timing keeps that allowance. Sign-off's modes read the plain uncertainty.
if {$sdc_mode eq ""} {
    set_clock_uncertainty -setup [expr {0.22 + 0.270}] -from [get_clocks bus_clk] -to [get_clocks clk]
    set_clock_uncertainty -setup [expr {0.22 + 0.234}] -from [get_clocks clk] -to [get_clocks bus_clk]
    set_clock_uncertainty -hold [expr {0.05 + 0.234}] -from [get_clocks bus_clk] -to [get_clocks clk]
    set_clock_uncertainty -hold [expr {0.05 + 0.270}] -from [get_clocks clk] -to [get_clocks bus_clk]
}
set_max_transition 0.4 -clock_path [all_clocks]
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
    # Shift modes: every flop shifts, and the resets come straight from rst_n.
    set_case_analysis 1 $test_ports
} else {
    # The layout flow leaves both free so that repair covers the paths of both
    # states. test_mode is held in every sign-off mode, so the flow bounds its
    # own paths by the shift period alone.
    set_max_delay 40.0 -from [get_ports test_mode]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_bus [at_mean_arrival bus_clk]
set rx_inputs [get_ports {rx_valid rx0_* rx1_* rx2_* rx3_*}]
set outputs [get_ports {out0_* out1_* out2_* out3_*}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
# Chains 0 to 16 shift on clk, chain 17 on bus_clk.
set clk_chain_in {}
set clk_chain_out {}
for {set bit 0} {$bit < 17} {incr bit} {
    lappend clk_chain_in "scan_in\[$bit\]"
    lappend clk_chain_out "scan_out\[$bit\]"
}
set test_inputs [get_ports [concat scan_en test_mode $clk_chain_in]]
set test_outputs [get_ports $clk_chain_out]
set bus_test_inputs [get_ports {scan_in[17]}]
set bus_test_outputs [get_ports {scan_out[17]}]

if {$sdc_shift} {
    # Scan shift at 25 MHz: every port gets 10 ns, resets included.
    set_input_delay {*}$on_clk -max 10.0 [concat $rx_inputs [get_ports {chirp_start rst_n}] $test_inputs]
    set_input_delay {*}$on_clk -min 0.1 [concat $rx_inputs [get_ports {chirp_start rst_n}] $test_inputs]
    set_output_delay {*}$on_clk -max 10.0 [concat $outputs $test_outputs]
    set_output_delay {*}$on_clk -min 0.0 [concat $outputs $test_outputs]
    set_input_delay {*}$on_bus -max 10.0 [concat $axi_inputs [get_ports bus_rst_n] $bus_test_inputs]
    set_input_delay {*}$on_bus -min 0.1 [concat $axi_inputs [get_ports bus_rst_n] $bus_test_inputs]
    set_output_delay {*}$on_bus -max 10.0 [concat $axi_outputs $bus_test_outputs]
    set_output_delay {*}$on_bus -min 0.0 [concat $axi_outputs $bus_test_outputs]
} else {
    set_input_delay {*}$on_clk -max 2.9 $rx_inputs
    set_input_delay {*}$on_clk -min 0.1 $rx_inputs
    set_input_delay {*}$on_clk -max 3.3 [get_ports chirp_start]
    set_input_delay {*}$on_clk -min 0.1 [get_ports chirp_start]
    set_output_delay {*}$on_clk -max 3.7 $outputs
    set_output_delay {*}$on_clk -min 0.0 $outputs
    set_input_delay {*}$on_bus -max 6.6 $axi_inputs
    set_input_delay {*}$on_bus -min 0.1 $axi_inputs
    set_output_delay {*}$on_bus -max 6.6 $axi_outputs
    set_output_delay {*}$on_bus -min 0.0 $axi_outputs
    set_input_delay {*}$on_clk -max 2.0 $test_inputs
    set_input_delay {*}$on_clk -min 0.1 $test_inputs
    set_output_delay {*}$on_clk -max 2.0 $test_outputs
    set_output_delay {*}$on_clk -min 0.0 $test_outputs
    set_input_delay {*}$on_bus -max 2.0 $bus_test_inputs
    set_input_delay {*}$on_bus -min 0.1 $bus_test_inputs
    set_output_delay {*}$on_bus -max 2.0 $bus_test_outputs
    set_output_delay {*}$on_bus -min 0.0 $bus_test_outputs

    # RESETS
    # rst_n and bus_rst_n are asynchronous at the pins and each is sampled by
    # its own two-stage synchronizer. Only the wire to the first stage is
    # bounded, and the first stage may go metastable, so hold is not checked.
    set_max_delay -ignore_clock_latency -from [get_ports {rst_n bus_rst_n}] 5.0
    set_false_path -hold -from [get_ports {rst_n bus_rst_n}]
}
