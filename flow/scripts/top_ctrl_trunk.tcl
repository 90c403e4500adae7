# control clock taps
# ctrl_clk must reach its flops inside the window that they share with the core flops (the
# specification's clock budgets), and the divider that drives it may not move: in shift mode it
# is a port register of rst_n and stays within 1.2 ns of the core port registers. The control
# tree's own insertion therefore sets the window's late edge. The builder's H-tree over the
# control sinks costs about one buffer level for each halving of their span: over 1.1 mm it took
# 1.109 ns (record top-11), and over the 2.0 mm that top-12's placement gave them, when the
# timing-driven placer drew 150 of the kernel table's registers west to their read multiplexer,
# it took 1.618 ns with 0.313 ns of skew, and the window missed by 0.47 ns (record signoff-6).
# Holding the registers together after placement left their 256 read nets crossing under the
# weight SRAMs, and global routing did not converge.
# Here the sinks, in order of x, are split into at most CTRL_TAPS groups. The clock mux moves
# to the middle of the groups' span, and a buf_16 beside it feeds every group's tap, at the
# group's centroid, through a chain of the same
# number of buf_16 for every tap, spaced evenly along the way, so that the taps are clocked
# together at the buffer delay of the chain rather than at the depth of an H-tree over the whole
# span. The builder's own trees start at the taps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_count [expr {[info exists ::env(CTRL_TAPS)] ? $::env(CTRL_TAPS) : 8}]
set leg [expr {round(([info exists ::env(CTRL_TAP_LEG)] ? $::env(CTRL_TAP_LEG) : 700) * $dbu)}]

set ctrl_clock_net [[$mux findITerm X] getNet]
set sinks {}
foreach term [$ctrl_clock_net getITerms] {
  if {[$term isInputSignal]} {
    lassign [[$term getInst] getLocation] x y
    lappend sinks [list $x $y $term]
  }
}
if {[llength $sinks] < $tap_count * 8} {
  utl::error FLW 963 "control clock: [llength $sinks] sinks for $tap_count taps"
}
set sinks [lsort -integer -index 0 $sinks]
foreach item $sinks {
  [lindex $item 2] disconnect
}

proc ::ctrl_tap_buffer {name x y in_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm X] connect $out
  return $out
}

# groups and their centroids
# A group closes when it would span more than CTRL_TAP_SPAN um east to west or hold more than
# CTRL_TAP_SINKS sinks, so that the builder's tree below each tap stays small; while there are
# more groups than taps, the two neighbours whose union is cheapest are merged.
set tap_span [expr {round(([info exists ::env(CTRL_TAP_SPAN)] ? $::env(CTRL_TAP_SPAN) : 300) * $dbu)}]
set tap_sinks [expr {[info exists ::env(CTRL_TAP_SINKS)] ? $::env(CTRL_TAP_SINKS) : 128}]
set runs {}
set current {}
foreach item $sinks {
  if {[llength $current] && ([lindex $item 0] - [lindex $current 0 0] > $tap_span || [llength $current] >= $tap_sinks)} {
    lappend runs $current
    set current {}
  }
  lappend current $item
}
lappend runs $current
proc ::ctrl_tap_cost {group dbu} {
  # about the builder's depth below a tap: a level for each doubling of its clusters of 8, and one
  # for every 200 um of span
  set span [expr {([lindex $group end 0] - [lindex $group 0 0]) / double($dbu)}]
  return [expr {log(max(1.0, [llength $group] / 8.0)) / log(2) + $span / 200.0}]
}
while {[llength $runs] > $tap_count} {
  set best {}
  for {set index 0} {$index < [llength $runs] - 1} {incr index} {
    set cost [::ctrl_tap_cost [concat [lindex $runs $index] [lindex $runs [expr {$index + 1}]]] $dbu]
    if {$best eq {} || $cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
  }
  set runs [lreplace $runs $best [expr {$best + 1}] [concat [lindex $runs $best] [lindex $runs [expr {$best + 1}]]]]
}
set groups {}
foreach group $runs {
  set sx 0
  set sy 0
  foreach item $group {
    set sx [expr {$sx + [lindex $item 0]}]
    set sy [expr {$sy + [lindex $item 1]}]
  }
  lappend groups [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}] $group]
}
set tap_count [llength $groups]
set total [llength $sinks]

# The clock mux moves to the middle of the taps' span, so that the chains to the two ends are
# about equally long: left beside the eastern registers, it sent the chain to the western tap
# 2,057 um, and that tap's flops came 0.44 ns after the nearest tap's (routed, slow). The divider
# follows the mux after the tree (top_post_cts.tcl), and its feed from the core root is spaced
# over the new distance.
lassign [$mux getLocation] mx my
set tap_xs [lmap group $groups {lindex $group 0}]
set mx [expr {round(([tcl::mathfunc::min {*}$tap_xs] + [tcl::mathfunc::max {*}$tap_xs]) / 2.0)}]
$mux setLocation $mx $my
utl::info FLW 966 [format "control clock mux moved to (%.0f, %.0f) um" [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}]]

# root beside the mux, and one chain a tap, all of the same length in stages
set root_net [::ctrl_tap_buffer ctrl_tap_root $mx [expr {$my - 2 * [[$mux getMaster] getHeight]}] $ctrl_clock_net]
set longest 0
foreach group $groups {
  lassign $group gx gy
  set longest [expr {max($longest, abs($gx - $mx) + abs($gy - $my))}]
}
set stages [expr {max(1, int(ceil($longest / double($leg))))}]
set ::ctrl_tap_nets {}
set index 0
foreach group $groups {
  lassign $group gx gy members
  # along x first, then y
  set distance [expr {abs($gx - $mx) + abs($gy - $my)}]
  set net $root_net
  for {set step 1} {$step <= $stages} {incr step} {
    set along [expr {$distance * double($step) / $stages}]
    if {$along <= abs($gx - $mx)} {
      set x [expr {$mx + ($gx > $mx ? 1 : -1) * $along}]
      set y $my
    } else {
      set x $gx
      set y [expr {$my + ($gy > $my ? 1 : -1) * ($along - abs($gx - $mx))}]
    }
    set name [expr {$step == $stages ? "ctrl_tap$index" : "ctrl_tap${index}_$step"}]
    set net [::ctrl_tap_buffer $name $x $y $net]
  }
  foreach item $members {
    [lindex $item 2] connect $net
  }
  lappend ::ctrl_tap_nets [$net getName]
  set xs [lmap item $members {lindex $item 0}]
  utl::info FLW 964 [format "control clock tap %s at (%.0f, %.0f) um, %.0f um from the mux: %d sinks from x %.0f to %.0f um" \
    [$net getName] [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] [expr {$distance / double($dbu)}] \
    [llength $members] [expr {[lindex $xs 0] / double($dbu)}] [expr {[lindex $xs end] / double($dbu)}]]
  incr index
}
utl::info FLW 965 [format "control clock: %d sinks on %d taps, %d buffers a chain, longest %.0f um" \
  $total $tap_count $stages [expr {$longest / double($dbu)}]]
