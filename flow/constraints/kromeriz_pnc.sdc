# Units are ps and fF. SIGNOFF_MODE selects func or shift. Without it the
# flow's own mode applies: func clocks with scan_en left free, so that both
# capture and shift paths are optimized.
if {![info exists SIGNOFF_MODE]} {
    set SIGNOFF_MODE flow
}
if {$SIGNOFF_MODE ni {flow func shift}} {
    error "unknown SIGNOFF_MODE $SIGNOFF_MODE"
}

# clocks
if {$SIGNOFF_MODE eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name hclk -period 10000 [get_ports hclk]
    set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
    set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
} else {
    create_clock -name clk -period 889 [get_ports clk]
    create_clock -name hclk -period 2500 [get_ports hclk]
    set_clock_uncertainty -setup 27 [get_clocks clk]
    set_clock_uncertainty -hold 8 [get_clocks clk]
    set_clock_uncertainty -setup 75 [get_clocks hclk]
    set_clock_uncertainty -hold 8 [get_clocks hclk]
}

# test control
if {$SIGNOFF_MODE eq "func"} {
    # functional mode: scan shift off, clock gates and chains follow the logic
    set_case_analysis 0 [get_ports scan_en]
    # test_mode is tied low in the application
    set_case_analysis 0 [get_ports test_mode]
} elseif {$SIGNOFF_MODE eq "shift"} {
    # shift mode
    # scan_en is left free, as in the flow's own mode, so that its paths to
    # the SE pins and the clock gates' test enables are timed. Held high, it
    # would hold every clock gate's test enable high, and OpenSTA passes no
    # clock edge through such a gate, which leaves the registers behind it
    # without a clock.
    # test_mode is held high by the tester for the whole test
    set_case_analysis 1 [get_ports test_mode]
} else {
    # The test-mode reset bypass and the scan port gates are timed in
    # sign-off's shift mode, so the flow holds test_mode low.
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# fft ingress
set fft_inputs [get_ports {fft0_valid fft0_first fft0_symbol[*] fft0_re[*] fft0_im[*]
                           fft1_valid fft1_first fft1_symbol[*] fft1_re[*] fft1_im[*]}]
set_input_delay {*}$core -max 360 $fft_inputs
set_input_delay {*}$core -min 0 $fft_inputs
set_output_delay {*}$core -max 400 [get_ports {fft0_ready fft1_ready}]
set_output_delay {*}$core -min 0 [get_ports {fft0_ready fft1_ready}]

# estimate load
set est_inputs [get_ports {est_valid est_last est_data[*]}]
set_input_delay {*}$core -max 445 $est_inputs
set_input_delay {*}$core -min 0 $est_inputs
set_output_delay {*}$core -max 400 [get_ports est_ready]
set_output_delay {*}$core -min 0 [get_ports est_ready]

# demapper
set dm_outputs [get_ports {dm_valid dm_first dm_last dm_data[*]}]
set_input_delay {*}$core -max 480 [get_ports dm_ready]
set_input_delay {*}$core -min 0 [get_ports dm_ready]
set_output_delay {*}$core -max 400 $dm_outputs
set_output_delay {*}$core -min 0 $dm_outputs

# ahb-lite slave
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# functional ports in shift mode
# The tester drives and strobes every port at the 10 ns shift clock, so its
# 2 ns budget replaces the neighbours' budgets.
if {$SIGNOFF_MODE eq "shift"} {
    set core_inputs [get_ports {fft0_valid fft0_first fft0_symbol[*] fft0_re[*] fft0_im[*]
                                fft1_valid fft1_first fft1_symbol[*] fft1_re[*] fft1_im[*]
                                est_valid est_last est_data[*] dm_ready}]
    set core_outputs [get_ports {fft0_ready fft1_ready est_ready dm_valid dm_first dm_last dm_data[*]}]
    set_input_delay {*}$core -max 2000 $core_inputs
    set_output_delay {*}$core -max 2000 $core_outputs
    set_input_delay {*}$fabric -max 2000 $ahb_inputs
    set_output_delay {*}$fabric -max 2000 $ahb_outputs
}

# scan
# Chains 0 to 6 hold the core flops and chain 7 the fabric flops, as the
# stitching orders them, so each chain's ports are timed on its own clock.
# In functional mode test_mode holds the port gates shut and the ports carry
# no paths.
if {$SIGNOFF_MODE ne "func"} {
    set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set_input_delay {*}$core -max 2000 $core_scan
    set_input_delay {*}$core -min 0 $core_scan
    set_output_delay {*}$core -max 2000 $core_scan_out
    set_output_delay {*}$core -min 0 $core_scan_out
    set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[7]}]
    set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
    set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[7]}]
    set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]
    set_input_delay {*}$core -max 2000 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
}
if {$SIGNOFF_MODE ne "func"} {
    # scan_en reaches both clock domains. It is held still around capture
    # and changes only at the shift clock, so its paths are bounded to the
    # shift period less the port budget instead of meeting the core period
    # or the crossing bound. Its hold checks stay for the shift paths.
    set_max_delay -ignore_clock_latency 8000 -from [get_ports scan_en]
}

# core reset
# rst_n is asynchronous. The input delay only gives the timer a start point,
# and the hold check is dropped.
# With test_mode low (func mode and the flow's own) rst_n reaches only the
# first flop of the reset synchronizer, so its delay is held to one core
# cycle, the crossing bound of any asynchronous input.
# In shift mode test_mode bypasses the synchronizer and rst_n reaches every
# flop that the core reset clears. The tester drives it like every other
# port, at the shift clock, and holds it still while it shifts, so its paths
# are bounded to the shift period less the port budget, as the other ports'
# are.
set_input_delay {*}$core 0 [get_ports rst_n]
if {$SIGNOFF_MODE eq "shift"} {
    set_max_delay -ignore_clock_latency 8000 -from [get_ports rst_n]
} else {
    set_max_delay -ignore_clock_latency 889 -from [get_ports rst_n]
}
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# clk and hclk are asynchronous. Every crossing ends on a synchronizer or is
# qualified by one, so its delay is bounded to one core cycle instead of
# being cut, and its hold check is dropped.
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
