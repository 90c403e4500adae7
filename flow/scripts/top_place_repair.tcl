# setup repair after legalization
# The flow repairs no timing before the tree, so the placed top is repaired here at both corners,
# with ideal clocks, and legalized again.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 950 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns

# test controls
# Under the functional case analysis scan_mode is a constant, and repair leaves the nets that it
# holds alone: after routing, the scan_mode net and the reset bypass gates behind it reached
# 8.7 ns of slew at the slow corner, where the limit is 2.5 ns (record top-4). They are repaired
# with the case analysis lifted, which is then set again; repair cells that stand where no row
# lies are moved to a legal spot first.
source [file join [file dirname [info script]] top_legal.tcl]
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design_helper
::top_legal_moves
detailed_placement
set_case_analysis 0 [get_ports scan_mode]
utl::info FLW 951 "Placement violations after the test controls' repair [check_placement -verbose]."

# buffers from placement and repair join the supplies
global_connect
