# legal spots for repair cells at the top
# Repair puts buffers at Steiner points, which know nothing of the partitions: on the long scan
# control nets along the south edge they fell over the partitions or in the margin below the
# core, where no row lies within the legalizer's reach, and detailed placement stopped
# (DPL-0036, record top-4). Before each legalization, every movable cell that stands over a
# partition, below the core or in a blocked part of an outer channel is moved to the nearest spot
# that has rows: the strip above the partitions, the bottom of any channel (up to the south
# margin's reach of 100 um), or anywhere in the middle channel, which carries the scan controls
# up from the south edge. The legalizer then finds the row within a few microns.
proc ::top_legal_geometry {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "grd_partition"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  set gaps {}
  for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
    lappend gaps [list [lindex $boxes $i 2] [lindex $boxes [expr {$i + 1}] 0]]
  }
  set core [$block getCoreArea]
  return [dict create dbu $dbu boxes $boxes gaps $gaps strip [lindex $boxes 0 3] \
    south [expr {100 * $dbu}] core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    middle [expr {[llength $gaps] / 2}]]
}

# the nearest legal spot for a cell at x y, or {} where it already stands legally
proc ::top_legal_spot {geometry x y} {
  set dbu [dict get $geometry dbu]
  set strip [dict get $geometry strip]
  set south [dict get $geometry south]
  lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
  set over 0
  foreach box [dict get $geometry boxes] {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set over 1
    }
  }
  set index 0
  set blocked 0
  foreach gap [dict get $geometry gaps] {
    if {$index != [dict get $geometry middle] && $x >= [lindex $gap 0] && $x < [lindex $gap 1] \
        && $y >= $south && $y < $strip} {
      set blocked 1
    }
    incr index
  }
  if {!$over && !$blocked && $y >= $core_y0} {
    return {}
  }
  # candidates: straight up to the strip, and each channel at this height or at its bottom
  set candidates [list [list $x [expr {$strip + 2 * $dbu}]]]
  set index 0
  foreach gap [dict get $geometry gaps] {
    set cx [expr {([lindex $gap 0] + [lindex $gap 1]) / 2 - 3 * $dbu}]
    set low [expr {$core_y0 + 2 * $dbu}]
    if {$index == [dict get $geometry middle]} {
      set cy [expr {max($low, min($y, $strip - 6 * $dbu))}]
    } else {
      set cy [expr {max($low, min($y, $south - 6 * $dbu))}]
    }
    lappend candidates [list $cx $cy]
    incr index
  }
  set best {}
  foreach candidate $candidates {
    lassign $candidate cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq {} || $distance < [lindex $best 2]} {
      set best [list $cx $cy $distance]
    }
  }
  return [lrange $best 0 1]
}

# Moves every movable cell that stands in no legal spot; returns their number.
proc ::top_legal_moves {{geometry {}}} {
  if {$geometry eq {}} {
    set geometry [::top_legal_geometry]
  }
  set block [ord::get_db_block]
  set dbu [dict get $geometry dbu]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE" && ![string match "CORE_*" [$master getType]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set spot [::top_legal_spot $geometry $x $y]
    if {$spot ne {}} {
      $inst setLocation {*}$spot
      utl::info FLW 966 [format "%s moved from (%.1f, %.1f) to (%.1f, %.1f)" [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}]]
      incr moved
    }
  }
  utl::info FLW 967 "$moved cells moved to legal spots"
  return $moved
}
