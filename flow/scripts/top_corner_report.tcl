# Slack of a top database with one corner loaded (CORNERS names it), as sign-off reads it.
# REPORT_ODB and REPORT_SDC name the database and the constraints; REPORT_OUT the summary.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
set corner $::env(CORNERS)
set out [open $::env(REPORT_OUT) w]
puts $out [format "%s: setup WNS %.3f ns TNS %.3f ns; hold WNS %.3f ns TNS %.3f ns" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
foreach clock [all_clocks] {
  foreach side {max min} {
    set paths [find_timing_paths -to $clock -path_delay $side -group_path_count 1]
    if {[llength $paths]} {
      puts $out [format "  %s %s to %s: %.3f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [get_name $clock] [get_property [lindex $paths 0] slack]]
    }
  }
}
close $out
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $::env(REPORT_OUT).hold
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $::env(REPORT_OUT).setup
