source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics of the stage
# A routed stage reads the sign-off command's extraction at the view's own corner.
set corner $::env(CORNERS)
if {[info exists ::env(VIEW_SPEF_DIR)]} {
  set spef [glob -nocomplain $::env(VIEW_SPEF_DIR)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    utl::error FLW 994 "no single $corner parasitics file in $::env(VIEW_SPEF_DIR)"
  }
  log_cmd read_spef [lindex $spef 0]
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The model carries the partition's own insertion delay, and the top adds its tree to the pin.
# The constraints leave out the driving cells here, and the arcs are scalar in the clock's
# transition, so the clock pin gets the early and late transition of the top's partition clock
# buffer at this corner instead of an ideal edge.
set_clock_latency -source 0 [all_clocks]
lassign $::env(VIEW_CLOCK_SLEW) early late
log_cmd set_input_transition -min $early core_clk
log_cmd set_input_transition -max $late core_clk
write_timing_model -scene $corner $::env(VIEW_DIR)/grd_partition_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/grd_partition.lef
