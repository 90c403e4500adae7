# ECO on the routed top: macro pins short of hold or over their electrical limits
# After routing, the top read hold misses of up to 0.096 ns at partition inputs (fast and slow
# corners), where the repair before routing had left 0.1 ns, and slew and capacitance misses at
# weight SRAM pins (record top-4). This stage reads the routed layout's extracted parasitics
# with the project's functional constraints at the slow and fast corners, and mends:
# - each partition or SRAM input under ECO_HOLD_MARGIN of hold: a delay cell in front of the pin,
#   the smallest that covers the shortfall, if the pin's setup slack at the slow corner leaves
#   room for it;
# - each SRAM input whose slew is above ECO_SLEW_LIMIT: a buffer in front of the pin;
# - each SRAM output whose load is above ECO_LOAD_LIMIT (pF; the SRAM's limit is 0.064): a buffer
#   behind the pin that takes its load.
# Every new cell stands beside the macro edge that holds the pin. Only the touched nets are
# rerouted. With ECO_DRY set, the session only lists the pins. Paths of the control clock are
# left out: with two corners loaded, its latency mixes them (record top-3).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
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

# delay cells, smallest first, with their delay at light load at the fast and slow corners (ns,
# from the kit's Liberty tables)
set delay_cells {
  {sg13g2_dlygate4sd1_1 0.08 0.25}
  {sg13g2_dlygate4sd2_1 0.12 0.33}
  {sg13g2_dlygate4sd3_1 0.24 0.60}
}

set edits {}
set macros [get_cells -hierarchical -filter "ref_name == grd_partition || ref_name == RM_IHPSG13_2P_1024x32_c2_bm_bist"]
foreach cell $macros {
  set sram [expr {[get_property $cell ref_name] ne "grd_partition"}]
  foreach pin [get_pins -of_objects $cell] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      if {[get_property $pin is_register_clock]} {
        continue
      }
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      set slew [get_property $pin slew_max]
      if {$hold ne "" && $hold < $hold_margin} {
        # paths of the control clock are judged in a session with one corner, not here
        set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
        if {$path ne "" && "ctrl_clk" in [list [get_name [get_property $path startpoint_clock]] \
              [get_name [get_property $path endpoint_clock]]]} {
          utl::info FLW 994 [format "%s: hold slack %.3f ns on a control clock path, left out" [get_full_name $pin] $hold]
          continue
        }
        set need [expr {$hold_margin - $hold}]
        set chosen {}
        foreach item $delay_cells {
          lassign $item master fast slow
          if {$fast >= $need} {
            set chosen $item
            break
          }
        }
        if {$chosen eq {}} {
          set chosen [lindex $delay_cells end]
        }
        lassign $chosen master fast slow
        if {$setup eq "" || $setup > $slow + 0.2} {
          lappend edits [list $iterm hold $master [get_full_name $pin] $hold $setup $slew]
        } else {
          utl::warn FLW 993 [format "%s: hold slack %.3f ns left, setup slack %.3f ns too small for %s" \
            [get_full_name $pin] $hold $setup $master]
        }
      } elseif {$sram && $slew > $slew_limit} {
        lappend edits [list $iterm slew sg13g2_buf_4 [get_full_name $pin] $hold $setup $slew]
      }
    }
  }
}
# SRAM outputs over the load limit, from the capacitance check's report
sta::with_output_to_variable capacitance_report {
  report_check_types -max_capacitance -violators
}
set limit $::env(ECO_LOAD_LIMIT)
foreach line [split $capacitance_report "\n"] {
  if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+} $line -> name cap_limit load]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output" || \
      [get_property [get_cells -of_objects $pin] ref_name] ne "RM_IHPSG13_2P_1024x32_c2_bm_bist" || $load <= $limit} {
    continue
  }
  lappend edits [list [sta::sta_to_db_pin $pin] load sg13g2_buf_4 $name $load $cap_limit {}]
}
foreach edit $edits {
  lassign $edit iterm kind master name a b c
  utl::info FLW 990 [format "%s: %s, %s (%s %s %s)" $name $kind $master $a $b $c]
}
if {[info exists ::env(ECO_DRY)]} {
  exit 0
}
if {![llength $edits]} {
  utl::error FLW 991 "no macro pin to mend"
}

# edits beside each macro pin
remove_fillers
global_route -start_incremental
set index 0
foreach edit $edits {
  lassign $edit iterm kind master
  set macro [$iterm getInst]
  set box [$iterm getBBox]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_${kind}_$index]
  # beside the macro edge that holds the pin, so that the new cell's own wire stays short
  set edge [$macro getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($pin_y - [$edge yMax]) < abs($pin_y - [$edge yMin])} {
    set y [expr {[$edge yMax] + 2 * $dbu}]
  } else {
    set y [expr {[$edge yMin] - 6 * $dbu}]
  }
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
  $inst setPlacementStatus PLACED
  set new [odb::dbNet_create $block eco_${kind}_${index}_net]
  if {$kind eq "load"} {
    # the buffer takes every load of the output
    foreach term [$net getITerms] {
      if {$term ne $iterm} {
        $term disconnect
        $term connect $new
      }
    }
    foreach term [$net getBTerms] {
      $term disconnect
      $term connect $new
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new
  } else {
    $iterm disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new
    $iterm connect $new
  }
  odb::dbWire_destroy [$net getWire]
  incr index
}
global_connect
detailed_placement
check_placement -verbose
set index 0
foreach edit $edits {
  lassign $edit iterm kind master name
  set inst [$block findInst eco_${kind}_$index]
  lassign [$inst getLocation] x y
  set box [$iterm getBBox]
  utl::info FLW 992 [format "%s (%s) at (%.1f, %.1f), %.1f um from %s" [$inst getName] $master \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}] $name]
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
