# Times in ps, loads in fF.

# CLK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# HCLK
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# TEST CONTROLS
# Every scan flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on during shift, so the reset pin drives the logic directly, past its synchroniser.
set_case_analysis 1 [get_ports test_mode]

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

# data interfaces and the core reset
set core_inputs [get_ports {src_valid src_data* src_last mode_valid mode_data* xfm_rec_valid xfm_rec_tag* xfm_rec_data* dbk_ready ent_ready rst_n}]
set core_outputs [get_ports {src_ready mode_ready xfm_res_valid xfm_res_tag* xfm_res_data* dbk_valid dbk_data* dbk_last ent_valid ent_data*}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# scan chains 0 to 28 and the scan enable
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 29} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 3000 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# HCLK PORTS
set fabric [at_mean_arrival hclk]

# AHB-Lite slave and its reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$fabric -max 3000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 3000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# scan chain 29, and the scan enable of its flops
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[29]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[29]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[29]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[29]}]
set_input_delay {*}$fabric -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# CLOCK CROSSINGS
# The tester drives clk and hclk from separate pins with no phase relation, and shift never
# loads the functional crossings, so they keep their functional bound of one core period.
set_max_delay 680 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check between clocks without a phase relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The status crossing back to hclk keeps its functional bound too.
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold check between clocks without a phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
