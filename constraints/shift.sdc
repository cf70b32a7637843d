# Golconda-DEMOD, scan shift

# core clock, shifted at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# fabric clock, shifted at 25 MHz
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# test pins
# Shift holds the internal resets off and opens every clock gate, with both pins high throughout.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays and their setup and hold checks take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
# The SRAMs have a typical view only, so their delays and their setup and hold checks take 10% each way.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
# The late figure lengthens the SRAMs' setup times (0.103 ns) by 10% and the early one raises their hold times
# (-0.056 ns) by 10% of their size.
set_timing_derate -early 0.90 -cell_check [get_lib_cells */sky130_sram_*]
# The late figure lengthens the SRAMs' setup times (0.103 ns) by 10% and the early one raises their hold times
# (-0.056 ns) by 10% of their size.
set_timing_derate -late 1.10 -cell_check [get_lib_cells */sky130_sram_*]

# electrical
# Every pin is held to 1.0 ns, two thirds of the standard cells' 1.5 ns. The SRAM views' 0.04 ns limit on
# address and mask pins is raised to the views' default of 0.5 ns in their run-time copies (flow/views.tcl),
# and every other SRAM pin takes that default. At 0.5 ns for every pin, the electrical repair after
# placement inserted 12,716 buffers (+7.5% of area) on base-16; at 1.0 ns it inserted 3,666 (+2.6%).
set_max_transition 1.0 [current_design]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# The functional ports keep their budgets while the chains shift.

# sample port, west edge
set sample_inputs [get_ports {smp_valid smp_sop smp_data[*]}]
set_input_delay {*}$core_edge -max 4.8 $sample_inputs
set_input_delay {*}$core_edge -min 0.0 $sample_inputs
set_output_delay {*}$core_edge -max 4.8 [get_ports smp_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports smp_ready]

# decision port, east edge
set_input_delay {*}$core_edge -max 6.0 [get_ports dec_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports dec_ready]
set decision_outputs [get_ports {dec_valid dec_data[*] dec_sop dec_eop dec_err}]
set_output_delay {*}$core_edge -max 6.0 $decision_outputs
set_output_delay {*}$core_edge -min 0.0 $decision_outputs

# AHB-Lite slave and interrupt, south edge
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_edge -max 9.0 $bus_inputs
set_input_delay {*}$fabric_edge -min 0.0 $bus_inputs
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fabric_edge -max 10.0 $bus_outputs
set_output_delay {*}$fabric_edge -min 0.0 $bus_outputs
set_output_delay {*}$fabric_edge -max 10.0 [get_ports irq]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports irq]

# scan chains, south edge, chains 0 to 6 on clk and chain 7 on hclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 10.0 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 10.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_edge -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[7]}]

# resets
# Both resets assert asynchronously and are released through synchronizers, so only their spread to the
# synchronizer flops is bounded, to one core period; hold is not checked on them.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# Both resets assert asynchronously and are released through synchronizers, so hold is not checked on them.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# bridge between the clocks
# The toggles pass through two-flop synchronizers, and the address, data and response they qualify stay
# held meanwhile. Every path between the clocks is bounded to one core period with no clock latency.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Same bound in the other direction, for the acknowledge, read data, response and interrupt level.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
