# Hold repair of the paths to and from ctrl_clk after the tree, in a session with the fast
# corner alone. With the slow and fast corners in one session, the divided control clock took the
# slow corner's latency up to its divider at the fast corner too, and the flow repaired 2,048 hold
# misses of up to -3.9 ns inside the control domain that a session with one corner loaded does
# not show (record top-3). Sign-off reads one corner at a time, as this session does. The other
# paths were repaired for hold with both corners in the tree's own session; they are left out
# here, since this session cannot see their setup slack at the slow corner (a first try that
# repaired every path here put four delay cells on a weight bank adder and lost 1.8 ns of slow
# setup, record top-4).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach from {core_clk sample_clk pixel_clk} {
  foreach to {core_clk sample_clk pixel_clk} {
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
estimate_parasitics -placement
if {$::env(CORNERS) ne "fast"} {
  utl::error FLW 980 "hold repair runs with the fast corner alone, not $::env(CORNERS)"
}
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_db $::env(RESULTS_DIR)/4_cts.odb
