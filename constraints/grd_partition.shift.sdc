# core clock, 25 MHz while shifting
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# tester clock, which launches rst_n
create_clock -name test_clk -period 40.0
set_clock_uncertainty -setup 1.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# test controls
# Shift mode: every flop takes its scan input and the reset synchronizer is bypassed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95 [get_lib_cells */RM_IHPSG13_2P_1024x32_c2_bm_bist]
set_timing_derate -late -cell_delay 1.05 [get_lib_cells */RM_IHPSG13_2P_1024x32_c2_bm_bist]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# scan chain
set_input_delay {*}$outside -max 4.0 [get_ports scan_in]
set_input_delay {*}$outside -min 0.5 [get_ports scan_in]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

# functional ports
# They keep their functional budgets, since the top's registers on the other side shift on the same clock.
set inputs [get_ports {acc_bank_en* acc_addr* acc_weight* acc_sample* drain_valid drain_addr* drain_recip* drain_shift*}]
set_input_delay {*}$outside -max 4.0 $inputs
set_input_delay {*}$outside -min 0.5 $inputs
set outputs [get_ports {drain_pixel_valid drain_pixel* part_ready part_saturated}]
set_output_delay {*}$outside -max 4.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# reset
# With the synchronizer bypassed, rst_n resets every flop directly, so recovery and removal are
# timed from the pin. The tester changes rst_n half a shift period after its clock edge, and the
# top adds up to 2 ns on the way. A virtual tester clock in phase with core_clk launches it.
set_input_delay -clock test_clk -max 22.0 [get_ports rst_n]
set_input_delay -clock test_clk -min 20.0 [get_ports rst_n]
