source /opt/signoff/sdc.tcl

# clocks
# Every clock port runs at 25 MHz from the tester. scan_mode selects core_clk in the control
# clock mux, so the control flops shift on core_clk, behind the mux and the control tree, which
# clock them about 1.8 ns after the core flops (record top-4). The mux output is declared as an
# undivided clock of its own, ctrl_clk, so that the control ports and the control chain count
# from the control flops' own mean arrival, as in functional mode.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_generated_clock -name ctrl_clk -source [get_ports core_clk] -divide_by 1 \
    [get_pins u_clock_divider/u_ctrl_clock_mux/u_mux/X]
create_clock -name sample_clk -period 40.0 [get_ports sample_clk]
create_clock -name pixel_clk -period 40.0 [get_ports pixel_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk ctrl_clk sample_clk pixel_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ctrl_clk sample_clk pixel_clk}]

# tester clock, which launches rst_n
create_clock -name test_clk -period 40.0
set_clock_uncertainty -setup 1.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# test controls
# Shift mode bypasses the control divider and every reset synchronizer, opens every clock gate
# and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95 [get_lib_cells */RM_IHPSG13_2P_1024x32_c2_bm_bist]
set_timing_derate -late -cell_delay 1.05 [get_lib_cells */RM_IHPSG13_2P_1024x32_c2_bm_bist]
set_timing_derate -early -cell_delay 0.95 [get_lib_cells */grd_partition]
set_timing_derate -late -cell_delay 1.05 [get_lib_cells */grd_partition]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# scan chains
# Chains 0 to 4 shift on core_clk, the partitions' through their open gates, and chain 5 on
# ctrl_clk, core_clk through the clock mux. The tester gets a quarter of the shift period on each
# side.
set outside [at_mean_arrival core_clk]
set core_chains {0 1 2 3 4}
set scan_inputs [get_ports [lmap chain $core_chains {format "scan_in\[%d\]" $chain}]]
set scan_outputs [get_ports [lmap chain $core_chains {format "scan_out\[%d\]" $chain}]]
set_input_delay {*}$outside -max 10.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 10.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
set outside [at_mean_arrival ctrl_clk]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[5]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[5]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[5]}]
set outside [at_mean_arrival sample_clk]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[6]}]
set outside [at_mean_arrival pixel_clk]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# functional ports
# They keep their functional budgets against the shift clocks, so that every port path is
# constrained in this mode too. The control flops answer the AXI port on ctrl_clk here, which
# is core_clk through the clock mux.
# Unlike in functional mode, where the sample port is source-synchronous, its budgets here count
# from the sample flops' mean arrival, as every other budget of this mode.
set outside [at_mean_arrival sample_clk]
set sample_inputs [get_ports {sample_data[*] sample_valid}]
set_input_delay {*}$outside -max 22.0 $sample_inputs
set_input_delay {*}$outside -min 2.0 $sample_inputs
set deflect_outputs [get_ports {deflect_x[*] deflect_y[*] deflect_strobe}]
set_output_delay {*}$outside -max 22.0 $deflect_outputs
set_output_delay {*}$outside -min 0.0 $deflect_outputs

set outside [at_mean_arrival pixel_clk]
set_input_delay {*}$outside -max 6.0 [get_ports pix_ready]
set_input_delay {*}$outside -min 0.0 [get_ports pix_ready]
set pixel_outputs [get_ports {pix_data[*] pix_valid pix_last}]
set_output_delay {*}$outside -max 6.0 $pixel_outputs
set_output_delay {*}$outside -min 0.0 $pixel_outputs

set outside [at_mean_arrival ctrl_clk]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
    axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$outside -max 8.0 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready
    axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$outside -max 8.0 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 3.0 [get_ports ctrl_phase]
set_output_delay {*}$outside -min 0.0 [get_ports ctrl_phase]

# reset
# In shift mode rst_n passes every synchronizer and reaches each flop's reset directly, and each
# partition's reset pin through the bypass mux. The tester changes it half a shift period after
# the clock edge, so recovery and removal are timed in every domain. It is launched by a virtual
# tester clock in phase with the shift clocks, which the crossing bounds below do not name.
# The tester's clock edge is taken at the core flops' mean arrival, as every port budget of this
# mode is; in a session with several corners (the flow's) the latency stays 0.
set tester_latency 0.0
catch {set tester_latency [mean_clock_arrival core_clk]}
set_clock_latency $tester_latency [get_clocks test_clk]
set_input_delay -clock test_clk 20.0 [get_ports rst_n]

# crossings, core against sample and pixel
# No chain crosses from one clock to another. The functional crossings stay behind their
# synchronizers and keep the functional bound of one core period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks {core_clk ctrl_clk}] -to [get_clocks {sample_clk pixel_clk}]
set_false_path -hold -from [get_clocks {core_clk ctrl_clk}] -to [get_clocks {sample_clk pixel_clk}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks {sample_clk pixel_clk}] -to [get_clocks {core_clk ctrl_clk}]
set_false_path -hold -from [get_clocks {sample_clk pixel_clk}] -to [get_clocks {core_clk ctrl_clk}]
