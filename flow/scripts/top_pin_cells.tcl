set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "grd_partition"} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lmap item [lsort -dictionary -index 0 $partitions] {lindex $item 1}]
set strip_bottom [[[lindex $partitions 0] getBBox] yMax]

# cells at the partition pins
# Each partition's clock gate goes on the first free row above the partition's core_clk pin, and
# its reset request register and the scan bypass mux behind it above the rst_n pin, so that the
# gated clock and the reset leave the top on short wires.
proc row_at {y} {
  upvar 1 block block
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  utl::error FLW 934 "no row at [expr {$y / 1000.0}]"
}

proc fanout_of {cell} {
  set count 0
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr count [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  return $count
}

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

set first_row [expr {[$core yMin] + (($strip_bottom + 2 * $dbu - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
foreach inst $partitions {
  set p [string index [$inst getName] end]
  set gate [get_cells -quiet u_partition_control$p/u_clock_gate/u_gate]
  if {$gate eq ""} {
    utl::error FLW 935 "no clock gate u_partition_control$p/u_clock_gate/u_gate"
  }
  set gate [sta::sta_to_db_inst $gate]

  # the bypass mux as synthesized, and the request register behind it through inverters
  set mux [driver_of [$inst findITerm rst_n]]
  set reset_cells [list $mux]
  set front [lmap iterm [$mux getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [driver_of $iterm] : "NULL"}
  }]
  while {[llength $front]} {
    set cell [lindex $front 0]
    set front [lrange $front 1 end]
    if {$cell eq "NULL"} {
      continue
    }
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend reset_cells $cell
    } elseif {[regexp {^sg13g2_(inv|buf)_} $master]} {
      if {[fanout_of $cell] == 1} {
        lappend reset_cells $cell
      }
      lappend front [driver_of [$cell findITerm A]]
    }
  }
  if {![llength [lsearch -all -inline -glob [lmap cell $reset_cells {[$cell getMaster] getName}] sg13g2_sdf*]]} {
    utl::error FLW 936 "no reset request register found behind [$inst getName]/rst_n"
  }

  set y $first_row
  foreach {cell pin} [list $gate core_clk {*}[concat {*}[lmap cell $reset_cells {list $cell rst_n}]]] {
    set box [[$inst findITerm $pin] getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 - [[$cell getMaster] getWidth] / 2)}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set orientation [[row_at $y] getOrient]
    $cell setOrient $orientation
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    utl::info FLW 937 "[$cell getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    set y [expr {$y + $row_height}]
  }
}
