# repeaters in the channels between partitions
# Repair places repeaters at Steiner points that do not know the partitions, and one run put a
# repeater halfway down the channel between partitions 0 and 1 on a net to a repeater in the
# middle channel: no route joins two channels below the strip, since the partitions take every
# layer up to TopMetal1, and global routing overflowed across partition 1 (record top-4). A cell
# in a channel whose net reaches into another channel is moved up to the strip above its own
# channel, so that the net runs along the strip; the detailed placement that follows legalizes it.
# Cells in the south margin's reach (below 100 um) stay, since routes can join there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gaps {}
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "grd_partition"} {
    lappend boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  }
}
set boxes [lsort -integer -index 0 $boxes]
set strip [lindex $boxes 0 2]
for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
  lappend gaps [list [lindex $boxes $i 1] [lindex $boxes [expr {$i + 1}] 0]]
}
set south [expr {100 * $dbu}]

proc ::channel_of {x y} {
  upvar #0 ::top_channel_gaps gaps ::top_channel_strip strip ::top_channel_south south
  if {$y >= $strip || $y < $south} {
    return ""
  }
  set index 0
  foreach gap $gaps {
    if {$x >= [lindex $gap 0] && $x <= [lindex $gap 1]} {
      return $index
    }
    incr index
  }
  return ""
}
set ::top_channel_gaps $gaps
set ::top_channel_strip $strip
set ::top_channel_south $south

set moved {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  set own [::channel_of $x $y]
  if {$own eq ""} {
    continue
  }
  set across 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set box [$other getBBox]
      set channel [::channel_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$channel ne "" && $channel != $own} {
        set across 1
      }
    }
  }
  if {$across} {
    lappend moved $inst
  }
}
foreach inst $moved {
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$strip + 2 * $dbu}]
  utl::info FLW 962 "[$inst getName] moved from channel ([expr {$x / $dbu}], [expr {$y / $dbu}]) to the strip"
}
utl::info FLW 963 "[llength $moved] channel cells moved to the strip"

# The outer channels hold no cell above the south margin's reach, so that later repairs cannot put
# one there again; the middle channel carries the scan controls up from the south edge.
set middle [expr {[llength $gaps] / 2}]
set index 0
foreach gap $gaps {
  if {$index != $middle} {
    set blockage [odb::dbBlockage_create $block [lindex $gap 0] $south [lindex $gap 1] $strip]
    utl::info FLW 964 "placement blockage over channel $index, [expr {[lindex $gap 0] / $dbu}] to [expr {[lindex $gap 1] / $dbu}] um"
  }
  incr index
}
