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

# buffers from placement and repair join the supplies
global_connect
