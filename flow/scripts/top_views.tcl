# Hand-off timing view of the top for one corner (CORNERS names it), and with VIEW_LEF its abstract.
# The view is written from the routed layout and the sign-off command's extraction at that corner,
# in a session with that corner alone: with several loaded, every view takes the slow corner's
# clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)
set spef [glob -nocomplain $::env(VIEW_SPEF_DIR)/${corner}_*.spef]
if {[llength $spef] != 1} {
  utl::error FLW 968 "no single $corner parasitics file in $::env(VIEW_SPEF_DIR)"
}
log_cmd read_spef [lindex $spef 0]
set_propagated_clock [all_clocks]

# write_timing_model would count the driving cell of the constraints into every input arc, so the
# view is written with ideal drivers; the user's driver is the user's.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(VIEW_DIR)/grd_top_$corner.lib
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/grd_top.lef
  write_verilog $::env(VIEW_DIR)/grd_top.v
}
