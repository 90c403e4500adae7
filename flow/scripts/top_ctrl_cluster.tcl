# control registers held together
# ctrl_clk is divided from core_clk and must reach its flops inside the window that they share
# with the core flops (the specification's clock budgets). Its tree's insertion follows the span
# of its sinks: on top-11's placement the control registers spanned about 1.2 mm and the tree from
# the divider took 1.109 ns; on top-12's the timing-driven placer drew 150 of the kernel table's
# registers 1.9 mm west, next to their read multiplexer, the sinks spanned 2.2 mm, the tree took
# 1.618 ns with 0.313 ns of skew, and the control flops ended 1.268 ns after the earliest core flop
# against 0.8 (record signoff-6). A longer or shorter divider feed cannot make up for it, since in
# shift mode the divider is a port register of rst_n and must stay within 1.2 ns of the core port
# registers, while the control flops follow the divider by its clock-to-output, the clock mux and
# the tree.
# After global placement, every register of the control domain (the register file, its reset
# synchronizer and the divider) that lies more than CTRL_SPAN/2 um east or west of the domain's
# median is moved inside that edge, into a band 150 um wide in which the moved registers keep
# their order, and below any macro or blockage it would land on. With the registers held in
# place, global placement runs again from where it stopped (incremental), so that the logic
# they feed follows them: moved alone, the 150 kernel table registers drew 256 nets 1.2 mm west
# under the weight SRAMs, and global routing did not converge (dev build of 57e1088). Detailed
# placement then legalizes the registers with the rest. A placement region would hold them in
# global placement, but the detailed placer keeps every other cell out of a region, inclusive
# or not, and the register file shares its area with the core logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set span [expr {round(([info exists ::env(CTRL_SPAN)] ? $::env(CTRL_SPAN) : 800) * $dbu)}]

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_regs|u_ctrl_reset_sync|u_clock_divider)\\?/} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
if {[llength $registers] < 800} {
  utl::error FLW 960 "control registers: only [llength $registers] found"
}
proc ::ctrl_span {registers} {
  set xs {}
  foreach inst $registers {
    lappend xs [lindex [$inst getLocation] 0]
  }
  set xs [lsort -integer $xs]
  return [list [lindex $xs 0] [lindex $xs end] [lindex $xs [expr {[llength $xs] / 2}]]]
}
lassign [::ctrl_span $registers] first last median
set x_lo [expr {max([$core xMin], $median - $span / 2)}]
set x_hi [expr {min([$core xMax], $median + $span / 2)}]

# macros with their halos, and hard blockages
set obstacles {}
set halo [expr {10 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set band [expr {150 * $dbu}]
set floor [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "grd_partition"} {
    set floor [expr {max($floor, [[$inst getBBox] yMax] + $halo)}]
  }
}
set moved 0
foreach inst $registers {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {$x < $x_lo} {
    set nx [expr {$x_lo + round($band * double($x - $first) / max(1, $x_lo - $first))}]
  } elseif {$x > $x_hi - $width} {
    set nx [expr {$x_hi - $width - round($band * double($last - $x) / max(1, $last - $x_hi + $width))}]
  } else {
    continue
  }
  # below a macro or blockage, mirrored at its lower edge so that the moved registers keep their
  # spread, and above the partitions
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$nx + $width > $bx0 && $nx < $bx1 && $y + $height > $by0 && $y < $by1 && $by0 > $floor} {
      set y [expr {max($floor, 2 * $by0 - $y - 2 * $height - 2 * $dbu)}]
    }
  }
  $inst setLocation $nx $y
  incr moved
}

# the rest placed again around the registers, held where they stand
foreach inst $registers {
  $inst setPlacementStatus FIRM
}
set args [list -incremental -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend args -routability_driven
}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend args -timing_driven
}
log_cmd global_placement {*}$args
foreach inst $registers {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
lassign [::ctrl_span $registers] new_first new_last
utl::info FLW 961 [format "control registers: %d, spanned %.0f..%.0f um, %d moved into %.0f..%.0f um, now %.0f..%.0f um" \
  [llength $registers] [expr {$first / double($dbu)}] [expr {$last / double($dbu)}] $moved \
  [expr {$x_lo / double($dbu)}] [expr {$x_hi / double($dbu)}] \
  [expr {$new_first / double($dbu)}] [expr {$new_last / double($dbu)}]]
