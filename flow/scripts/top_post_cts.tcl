# weight SRAM clocks
# Each SRAM clock pin joins the leaf net of the flop nearest to the SRAM among those that take
# its read data, so the SRAM and its capture share one leaf buffer.
set block [ord::get_db_block]
foreach item $::sram_clock_pins {
  lassign $item inst name root
  set sram_box [$inst getBBox]
  set best {}
  set best_distance {}
  set front {}
  foreach dout [$inst getITerms] {
    if {[string match "[string index $name 0]_DOUT*" [[$dout getMTerm] getName]] && [$dout getNet] ne "NULL"} {
      lappend front [$dout getNet]
    }
  }

  # capturing flops, through at most six levels of logic
  set seen [dict create]
  for {set level 0} {$level < 6 && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        if {$cell eq $inst || [dict exists $seen [$cell getName]]} {
          continue
        }
        dict set seen [$cell getName] 1
        set clock [$cell findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
          set location [$cell getLocation]
          set distance [expr {abs([lindex $location 0] - ([$sram_box xMin] + [$sram_box xMax]) / 2) + abs([lindex $location 1] - [$sram_box yMin])}]
          if {$best eq {} || $distance < $best_distance} {
            set best $clock
            set best_distance $distance
          }
          continue
        }
        foreach pin [$cell getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set front $next
  }
  if {$best eq {}} {
    # port B only writes, so it shares port A's leaf
    set best [[$inst findITerm A_CLK] getNet]
    if {$best eq "NULL"} {
      utl::error FLW 971 "no leaf net for [$inst getName]/$name"
    }
    [$inst findITerm $name] connect $best
  } else {
    [$inst findITerm $name] connect [$best getNet]
  }
  utl::info FLW 972 "[$inst getName]/$name on [[[$inst findITerm $name] getNet] getName]"
}

# partition clock feeds
# Each partition clock gate is fed from the nearest buffer of the tree's trunk (its root and
# first-level buffers), through a chain of buf_16 at most 150 um apart, and drives the partition's
# clock pin through a buf_8, since the gate's own drive took 0.38 ns (fast) into the pin. This
# pulls the partitions' flops towards the top's register latency; the rest of the difference is
# left to hold repair.
set dbu [$block getDbUnitsPerMicron]
set trunk {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(0|1_[0-9]+_[0-9]+)_core_clk$} [$inst getName]]} {
    lappend trunk $inst
  }
}
if {![llength $trunk]} {
  utl::error FLW 975 "no trunk buffers of core_clk found"
}
proc ::feed_buffer {block master name x y in_net} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm X] connect $out
  return $out
}
set index 0
foreach item $::partition_gate_pins {
  lassign $item gate partition old
  lassign [$gate getLocation] gx gy
  set best {}
  foreach buffer $trunk {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $gx) + abs($by - $gy)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  lassign [$best getLocation] bx by
  set net [[$best findITerm X] getNet]
  set steps [expr {max(1, int(ceil($best_distance / (150.0 * $dbu))))}]
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {round($bx + ($gx - $bx) * double($step) / $steps)}]
    set y [expr {round($by + ($gy - $by) * double($step) / $steps)}]
    set net [::feed_buffer $block sg13g2_buf_16 partition_feed${index}_$step $x $y $net]
  }
  [$gate findITerm CLK] connect $net
  # buffer between the gate and the partition's clock pin
  set pin [$partition findITerm core_clk]
  set gclk [$pin getNet]
  $pin disconnect
  set out [::feed_buffer $block sg13g2_buf_8 partition_clock_buffer$index $gx $gy $gclk]
  $pin connect $out
  utl::info FLW 976 "[$partition getName]: gate fed from [$best getName], [expr {$best_distance / $dbu}] um, [expr {$steps - 1}] buffers"
  incr index
}
global_connect

# scan enable
# At the top, scan_enable fans out to 8,000 flops across the whole strip, and timing it at the
# functional period made repair chase it for hours. It only switches at the 25 MHz shift clock,
# so from the tree on it is held at 0 as in functional sign-off, and shift mode is judged by the
# shift constraints.
unset -nocomplain ::env(SCAN_ENABLE_FREE)

# repair after the tree
# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
# This session holds the slow and fast corners, in which the divided control clock takes the slow
# corner's latency up to its divider at the fast corner too: it showed 2,048 hold misses of up to
# -3.9 ns inside the control domain that a session with the fast corner alone does not (record
# top-3). Hold on paths to and from ctrl_clk is therefore left out here, and repaired in a session
# with the fast corner alone (top_hold.tcl). The exception stays in the flow's own constraints
# for the repairs at global routing; sign-off reads the project's constraints.
set ::clock_tree_built 1
source $::env(FLOW_SDC_SOURCE)
set_false_path -hold -from [get_clocks ctrl_clk]
set_false_path -hold -to [get_clocks ctrl_clk]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
