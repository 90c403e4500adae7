source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
regexp {\.(\w+)\.sdc$} $::env(REPORT_SDC) -> mode
set out [open $::env(REPORT_DIR)/placed_$mode.txt w]

# summary
set block [ord::get_db_block]
set cells 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts $out "mode $mode"
puts $out [format "standard cells %d, cell area %.0f um2, macro area %.0f um2" $cells $cell_area $macro_area]
puts $out [format "utilization %.1f%% of the core, %.1f%% of the core outside macros" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * $cell_area / ($core_area - $macro_area)}]]

# spare cells
source [file join [file dirname [info script]] check_spares.tcl]
foreach text $spare_problems {
  puts "PLACED-CHECK: $text"
}
if {[llength $spare_problems]} {
  exit 1
}

# slack by corner
foreach corner $::env(CORNERS) {
  puts $out [format "%s setup: WNS %.3f ns, TNS %.3f ns; hold: WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -to $clock -path_delay max -corner slow -group_path_count 1]
  if {[llength $paths]} {
    puts $out [format "worst setup slack to %s at slow: %.3f ns" $name [get_property [lindex $paths 0] slack]]
  }
}
close $out

# worst paths
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $::env(REPORT_DIR)/placed_${mode}_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $::env(REPORT_DIR)/placed_${mode}_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/placed_${mode}_electrical.txt
