# ECO on the routed partition: SRAM inputs short of hold or over their slew limit.
# Routing left one SRAM data input 0.018 ns short of hold at the fast corner and another over its
# slew limit at the slow corner (partition-2), which the estimates before routing did not show.
# Each SRAM input whose hold slack at the fast corner is under ECO_HOLD_MARGIN gets a delay cell
# in front of it, and each whose slew at the slow corner is above ECO_SLEW_LIMIT (under the SRAM's
# own limit of 0.595 ns) a buffer, both beside the SRAM's pin. Only those nets are rerouted. With ECO_DRY set, the session
# only lists the pins.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set hold_margin $::env(ECO_HOLD_MARGIN)
set slew_limit $::env(ECO_SLEW_LIMIT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_worst_slack -min
report_worst_slack -max

# SRAM inputs to mend
set edits {}
foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_1024x32_c2_bm_bist"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set hold [get_property $pin slack_min]
    set slew [get_property $pin slew_max]
    set kind {}
    if {$hold ne "" && $hold < $hold_margin} {
      set kind hold
    } elseif {$slew > $slew_limit} {
      set kind slew
    }
    if {$kind ne ""} {
      lappend edits [list $iterm $kind [get_full_name $pin] $hold $slew]
    }
  }
}
foreach edit $edits {
  lassign $edit iterm kind name hold slew
  utl::info FLW 990 [format "%s: %s, hold slack %s ns, slew %s ns" $name $kind $hold $slew]
}
if {[info exists ::env(ECO_DRY)]} {
  exit 0
}
if {![llength $edits]} {
  utl::error FLW 991 "no SRAM input to mend"
}

# edits beside each SRAM pin
remove_fillers
global_route -start_incremental
set index 0
foreach edit $edits {
  lassign $edit iterm kind
  set master [expr {$kind eq "hold" ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_4"}]
  set sram [$iterm getInst]
  set box [$iterm getBBox]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_${kind}_$index]
  # beside the SRAM edge that holds the pin, so that the new cell's own wire stays short
  set edge [$sram getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($pin_y - [$edge yMax]) < abs($pin_y - [$edge yMin])} {
    set y [expr {[$edge yMax] + 2 * $dbu}]
  } else {
    set y [expr {[$edge yMin] - 6 * $dbu}]
  }
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block eco_${kind}_${index}_net]
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  $iterm connect $out
  odb::dbWire_destroy [$net getWire]
  incr index
}
global_connect
detailed_placement
check_placement -verbose
set index 0
foreach edit $edits {
  lassign $edit iterm kind name
  set inst [$block findInst eco_${kind}_$index]
  lassign [$inst getLocation] x y
  set box [$iterm getBBox]
  utl::info FLW 992 [format "%s at (%.1f, %.1f), %.1f um from %s" [$inst getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}] $name]
  incr index
}
global_route -end_incremental

set arguments [list -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt]
detailed_route {*}$arguments
# A moved or longer wire can break an antenna rule again: repair and route once more.
repair_antennas
detailed_route {*}$arguments
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
