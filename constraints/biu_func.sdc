# biu functional mode

# Speed grade
source constraints/grades.tcl

# Main clock
# The setup uncertainty is 3% of the period, rounded up to 0.1 ps.
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $clk_period) / 10.0}] [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Fabric clock, 250 MHz
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Functional mode
# test_mode is held low in functional operation, so the reset synchronizers
# are never bypassed.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register-file macro has a typical view only, so it takes twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# LSU store, barrier and completion channels
# Port budgets keep the share of the period that they have in the 933 grade.
set lsu_budget [grade_scaled 430]
set lsu_inputs [get_ports {lsu_st_valid lsu_st_addr[*] lsu_st_data[*] lsu_st_strb[*] lsu_st_attr[*]
                           lsu_st_sid[*] lsu_bar_valid lsu_bar_kind[*]}]
set lsu_outputs [get_ports {lsu_st_ready lsu_bar_ready lsu_cpl_valid lsu_cpl_err}]
set_input_delay {*}$main -max $lsu_budget $lsu_inputs
set_input_delay {*}$main -min 0 $lsu_inputs
set_output_delay {*}$main -max $lsu_budget $lsu_outputs
set_output_delay {*}$main -min 0 $lsu_outputs

# AXI4 write channels
set axi_budget [grade_scaled 535]
# axi_awburst and axi_awprot are constant and keep their delays all the same.
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set axi_outputs [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*]
                            axi_awburst[*] axi_awcache[*] axi_awprot[*] axi_wvalid axi_wdata[*]
                            axi_wstrb[*] axi_wlast axi_bready}]
set_input_delay {*}$main -max $axi_budget $axi_inputs
set_input_delay {*}$main -min 0 $axi_inputs
set_output_delay {*}$main -max $axi_budget $axi_outputs
set_output_delay {*}$main -min 0 $axi_outputs

# AHB-Lite register port
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*]
                           ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 2000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 2000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Fabric reset
# hresetn asserts asynchronously, and the fabric releases it on an hclk edge.
# The release is timed here as an AHB input: it reaches the reset synchronizer
# u_fabric_reset and the front end's response flops, which take it as a
# synchronous reset. The assertion is not timed. The response flops may take
# it one edge apart, and the bridge request takes the reset only through
# u_fabric_reset, at the edge after its payload has loaded from registered
# terms, so no edge decides both the payload and the request from it.
set_input_delay {*}$fabric -max 2000 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Test ports
# scan_en is low in this mode but is left free, so that the scan enables are
# timed at speed. It reaches every scan flop and clock gate in one period, so
# it comes from a register beside the block 150 ps after the clock. Its paths
# into the hclk chain are bounded like the other crossings. Chain 7 shifts on
# hclk.
set main_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$main -max 150 [get_ports scan_en]
set_input_delay {*}$main -min 0 [get_ports scan_en]
set_input_delay {*}$main -max $axi_budget $main_scan
set_input_delay {*}$main -min 0 $main_scan
set_output_delay {*}$main -max $axi_budget $main_scan_out
set_output_delay {*}$main -min 0 $main_scan_out
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# Main reset
# rst_n is asserted asynchronously and released through the reset
# synchronizer, so its paths are bounded to one clk period instead of timed.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# A hold check against an asynchronous pin has no meaning.
set_false_path -hold -from [get_ports rst_n]

# Register bridge, fabric to main
# Request and payload cross by a four-phase handshake. The request enters a
# two-flop synchronizer and the payload is held until the acknowledge returns,
# so each path is bounded to one clk period instead of timed.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The held payload makes a hold check across the crossing meaningless.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Register bridge, main to fabric
# Acknowledge, read data and the main reset state enter two-flop synchronizers
# or are held until the synchronized acknowledge reads them.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The held read data makes a hold check across the crossing meaningless.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
