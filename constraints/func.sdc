# Times in ps, loads in fF.

# CLK
create_clock -name clk -period 680 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# HCLK
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# TEST CONTROLS
# Scan shift is off in the functional mode, so every flop takes its data input.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass of test mode is off, so the core reset comes through its synchroniser.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so their cells carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CLK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# source samples and decoded modes
set_input_delay {*}$core -max 375 [get_ports {src_valid src_data* src_last mode_valid mode_data*}]
set_input_delay {*}$core -min 0 [get_ports {src_valid src_data* src_last mode_valid mode_data*}]
set_output_delay {*}$core -max 375 [get_ports {src_ready mode_ready}]
set_output_delay {*}$core -min 0 [get_ports {src_ready mode_ready}]

# transform link
set_input_delay {*}$core -max 240 [get_ports {xfm_rec_valid xfm_rec_tag* xfm_rec_data*}]
set_input_delay {*}$core -min 0 [get_ports {xfm_rec_valid xfm_rec_tag* xfm_rec_data*}]
set_output_delay {*}$core -max 240 [get_ports {xfm_res_valid xfm_res_tag* xfm_res_data*}]
set_output_delay {*}$core -min 0 [get_ports {xfm_res_valid xfm_res_tag* xfm_res_data*}]

# deblocking and entropy coding
set_input_delay {*}$core -max 305 [get_ports {dbk_ready ent_ready}]
set_input_delay {*}$core -min 0 [get_ports {dbk_ready ent_ready}]
set_output_delay {*}$core -max 305 [get_ports {dbk_valid dbk_data* dbk_last ent_valid ent_data*}]
set_output_delay {*}$core -min 0 [get_ports {dbk_valid dbk_data* dbk_last ent_valid ent_data*}]

# scan chains 0 to 28 and the scan enable
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 29} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 340 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 340 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# HCLK PORTS
set fabric [at_mean_arrival hclk]

# AHB-Lite slave and its reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# scan chain 29
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[29]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[29]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[29]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[29]}]

# ASYNCHRONOUS RESET
# rst_n is asynchronous at the pin and here reaches only the first stage of its synchroniser,
# so its path is bounded to one core period instead of being timed against clk.
set_max_delay 680 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous pin has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# hclk and clk are asynchronous. Configuration crosses to clk by a request and acknowledge
# handshake with its data held stable, so these paths are bounded to one core period.
set_max_delay 680 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks; the handshake keeps the data stable.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Status crosses back to hclk by the same kind of handshake, bounded alike.
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold check between asynchronous clocks, as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
