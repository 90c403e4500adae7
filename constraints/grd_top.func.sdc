source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# control clock
# Declared on the clock mux after the divider flop. A generated clock on the flop's own output
# stops the tree builder, and the mux output is where every control flop takes its clock.
create_generated_clock -name ctrl_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_clock_divider/u_ctrl_clock_mux/u_mux/X]
set_clock_uncertainty -setup 0.6 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctrl_clk]

# sample clock
create_clock -name sample_clk -period 50.0 [get_ports sample_clk]
set_clock_uncertainty -setup 1.5 [get_clocks sample_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sample_clk]

# pixel clock
create_clock -name pixel_clk -period 13.333 [get_ports pixel_clk]
set_clock_uncertainty -setup 0.4 [get_clocks pixel_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pixel_clk]

# test controls
# Functional mode selects the divider in the control clock mux, the request registers on the
# partition resets and the synchronized resets, and closes no clock gate by test enable.
set_case_analysis 0 [get_ports scan_mode]
# The scan muxes stay on their functional input. The layout flow sets SCAN_ENABLE_FREE and
# leaves the enable free, so that shift paths get hold repair at the functional periods.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    set_case_analysis 0 [get_ports scan_enable]
}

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

# sample input
# Source-synchronous with sample_clk, so the budget counts from the clock at the pin.
set sample_inputs [get_ports {sample_data[*] sample_valid}]
set_input_delay -clock sample_clk -max 22.0 $sample_inputs
set_input_delay -clock sample_clk -min 2.0 $sample_inputs

# deflection output
set deflect_outputs [get_ports {deflect_x[*] deflect_y[*] deflect_strobe}]
set_output_delay -clock sample_clk -max 22.0 $deflect_outputs
set_output_delay -clock sample_clk -min 0.0 $deflect_outputs

# pixel port
set outside [at_mean_arrival pixel_clk]
set_input_delay {*}$outside -max 6.0 [get_ports pix_ready]
set_input_delay {*}$outside -min 0.0 [get_ports pix_ready]
set pixel_outputs [get_ports {pix_data[*] pix_valid pix_last}]
set_output_delay {*}$outside -max 6.0 $pixel_outputs
set_output_delay {*}$outside -min 0.0 $pixel_outputs

# axi slave
set outside [at_mean_arrival ctrl_clk]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
    axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$outside -max 8.0 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready
    axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$outside -max 8.0 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# control phase
# The AXI master samples ctrl_phase with the next core_clk edge and decodes it before it
# launches a transfer, so 3 ns of the 10 ns cycle are left to it outside.
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 3.0 [get_ports ctrl_phase]
set_output_delay {*}$outside -min 0.0 [get_ports ctrl_phase]

# scan ports
# Each chain's ports are timed against its own clock, as in shift mode, so that the first and
# last flops of every chain are timed here too.
set scan_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_enable}]
set_input_delay {*}$outside -max 3.0 $scan_core
set_input_delay {*}$outside -min 0.0 $scan_core
set scan_core [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$outside -max 3.0 $scan_core
set_output_delay {*}$outside -min 0.0 $scan_core
set outside [at_mean_arrival ctrl_clk]
set_input_delay {*}$outside -max 3.0 [get_ports {scan_in[5]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$outside -max 3.0 [get_ports {scan_out[5]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[5]}]
set outside [at_mean_arrival sample_clk]
set_input_delay {*}$outside -max 3.0 [get_ports {scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max 3.0 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[6]}]
set outside [at_mean_arrival pixel_clk]
set_input_delay {*}$outside -max 3.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 3.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# reset
# rst_n is asserted asynchronously and released through a two-stage synchronizer in each domain.
# Its release must reach every first stage within one core period. The second stage absorbs the
# removal window, so no hold check applies. The input delay only gives the port a clock.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# crossings, core and control against sample
# Sample FIFO Gray pointers, the field toggle handshake with its field registers, status bits
# and the sample soft reset, which asserts the sample synchronizers asynchronously. All pass two
# destination flops. One core period bounds every bit, below one period of either side.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks {core_clk ctrl_clk}] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks {core_clk ctrl_clk}] -to [get_clocks sample_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks {core_clk ctrl_clk}]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks {core_clk ctrl_clk}]

# crossings, core and control against pixel
# Pixel FIFO Gray pointers and the data words read behind them, the drain credits and the pixel
# soft reset, which asserts the pixel synchronizer asynchronously. The bound of one core period
# is below one pixel period, so a Gray pointer never shows two changes in one sample.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks {core_clk ctrl_clk}] -to [get_clocks pixel_clk]
set_false_path -hold -from [get_clocks {core_clk ctrl_clk}] -to [get_clocks pixel_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pixel_clk] -to [get_clocks {core_clk ctrl_clk}]
set_false_path -hold -from [get_clocks pixel_clk] -to [get_clocks {core_clk ctrl_clk}]
