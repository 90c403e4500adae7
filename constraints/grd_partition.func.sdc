# core clock
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# test controls
# The reset synchronizer bypass mux is static in functional mode, so scan_mode is held low.
set_case_analysis 0 [get_ports scan_mode]
# The scan muxes are held on their functional input. The layout flow sets SCAN_ENABLE_FREE and
# leaves the enable free instead, so that shift paths are repaired for hold at the functional period.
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

# drivers and loads
# The timing views are written without the driving cell, since write_timing_model would add its
# delay to every arc and the top times its own drivers.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# accumulate and drain inputs
set inputs [get_ports {acc_bank_en* acc_addr* acc_weight* acc_sample* drain_valid drain_addr* drain_recip* drain_shift*}]
set_input_delay {*}$outside -max 4.0 $inputs
set_input_delay {*}$outside -min 0.5 $inputs

# drain and status outputs
set outputs [get_ports {drain_pixel_valid drain_pixel* part_ready part_saturated}]
set_output_delay {*}$outside -max 4.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# scan ports
# They keep the functional budgets, so that the first and last flops of the chain are timed in this mode too.
set scan_inputs [get_ports {scan_in scan_enable}]
set_input_delay {*}$outside -max 4.0 $scan_inputs
set_input_delay {*}$outside -min 0.5 $scan_inputs
set_output_delay {*}$outside -max 4.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

# reset request
# rst_n comes from a request register in the top beside the pin and asserts the synchronizer
# asynchronously, so it is bounded at half a cycle from the pin instead of being timed against
# the clock tree, and removal is not checked because the synchronizer takes the release.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
