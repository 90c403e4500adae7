# spare cell groups for metal-only fixes
# One group stands in each cell of a square grid over the core, at the cell's centre or, where a
# keep-out covers that, at the nearest free spot inside the cell. The grid follows the floorplan
# alone, so the count does not change with placement. Detailed placement legalizes the groups.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

# one group, in two rows
# Each tie cell drives the inputs of the cells after it, at most eight, the library's fanout limit.
# Flops and clock gates stay free of dont_touch, because the tree builder stops on them.
set group_cells {
  tie_logic  sg13g2_tielo     0 1
  inv        sg13g2_inv_2     0 1
  nand2      sg13g2_nand2_2   0 1
  nor2       sg13g2_nor2_2    0 1
  buf        sg13g2_buf_4     0 1
  tie_mux    sg13g2_tielo     0 1
  and_or     sg13g2_a21o_2    0 1
  mux2       sg13g2_mux2_2    0 1
  tie_clock  sg13g2_tielo     1 0
  scan_flop  sg13g2_sdfrbpq_1 1 0
  clock_gate sg13g2_slgcp_1   1 0
}
set group_width [expr {32 * $dbu}]
set group_height [expr {8 * $dbu}]

# keep-outs
# Macros and their halos, every placement blockage (the top's channels between partitions are soft
# ones), the space between two macros that face each other, and 30 um around every pin of the
# block and of a partition, where the pin cells and port buffers stand. At the top, the sample
# trunk's row as well.
set keepouts {}
set margin [expr {20 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set reach [expr {250 * $dbu}]
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    if {$first eq $second} {
      continue
    }
    if {[$a yMax] <= [$b yMin] && [$b yMin] - [$a yMax] < $reach && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
      lappend keepouts [list [expr {max([$a xMin], [$b xMin]) - $margin}] [$a yMax] \
                             [expr {min([$a xMax], [$b xMax]) + $margin}] [$b yMin]]
    }
    if {[$a xMax] <= [$b xMin] && [$b xMin] - [$a xMax] < $reach && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend keepouts [list [$a xMax] [expr {max([$a yMin], [$b yMin]) - $margin}] \
                             [$b xMin] [expr {min([$a yMax], [$b yMax]) + $margin}]]
    }
  }
}
set pin_band [expr {30 * $dbu}]
set pin_boxes {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    lappend pin_boxes [$pin getBBox]
  }
}
set partition_top 0
set sram_bottom [$core yMax]
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    grd_partition {
      set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend pin_boxes [$iterm getBBox]
        }
      }
    }
    RM_IHPSG13_2P_1024x32_c2_bm_bist {
      set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
    }
  }
}
foreach box $pin_boxes {
  lappend keepouts [list [expr {[$box xMin] - $pin_band}] [expr {[$box yMin] - $pin_band}] \
                         [expr {[$box xMax] + $pin_band}] [expr {[$box yMax] + $pin_band}]]
}
if {$partition_top > 0} {
  set trunk_y [expr {($partition_top + $sram_bottom) / 2}]
  lappend keepouts [list [$core xMin] [expr {$trunk_y - 10 * $dbu}] [$core xMax] [expr {$trunk_y + 10 * $dbu}]]
}

proc ::spare_site_free {x y {width {}} {height {}}} {
  upvar #0 ::spare_keepouts keepouts ::spare_core core
  if {$width eq {}} {
    set width $::spare_group_width
    set height $::spare_group_height
  }
  set x0 [expr {$x - $width / 2}]
  set y0 [expr {$y - $height / 2}]
  set x1 [expr {$x + $width / 2}]
  set y1 [expr {$y + $height / 2}]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}
set ::spare_keepouts $keepouts
set ::spare_core $core
set ::spare_group_width $group_width
set ::spare_group_height $group_height

# group sites
set step [expr {10 * $dbu}]
set reach [expr {($pitch - $group_width) / 2 / $step}]
set groups {}
set moved 0
for {set row 0} {[$core yMin] + $row * $pitch < [$core yMax]} {incr row} {
  for {set column 0} {[$core xMin] + $column * $pitch < [$core xMax]} {incr column} {
    set x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
    set y [expr {[$core yMin] + $row * $pitch + $pitch / 2}]
    set best {}
    for {set i -$reach} {$i <= $reach} {incr i} {
      for {set j -$reach} {$j <= $reach} {incr j} {
        set cx [expr {$x + $i * $step}]
        set cy [expr {$y + $j * $step}]
        set distance [expr {hypot($i, $j)}]
        if {(![llength $best] || $distance < [lindex $best 0]) && [::spare_site_free $cx $cy]} {
          set best [list $distance $cx $cy]
        }
      }
    }
    if {[llength $best]} {
      dict set groups [format "r%02d_c%02d" $row $column] [lrange $best 1 2]
      incr moved [expr {[lindex $best 0] > 0}]
    }
  }
}
if {![dict size $groups]} {
  utl::error FLW 990 "no free site for spare cells"
}

# cells and tie nets
# dont_touch goes on last, after the supplies are joined, since odb refuses to connect a pin of a
# dont_touch cell.
set frozen_objects {}
foreach name [dict keys $groups] {
  lassign [dict get $groups $name] x y
  set row_x {0 0}
  foreach {kind master_name row frozen} $group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${name}_$kind]
    set offset [lindex $row_x $row]
    $inst setLocation [expr {$x - $group_width / 2 + $offset}] [expr {$y - $group_height / 2 + $row * 4 * $dbu}]
    $inst setPlacementStatus PLACED
    lset row_x $row [expr {$offset + [$master getWidth]}]
    if {$master_name eq "sg13g2_tielo"} {
      set tie [odb::dbNet_create $block spare_${name}_${kind}_net]
      [$inst findITerm L_LO] connect $tie
      if {$frozen} {
        lappend frozen_objects $tie
      }
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
    }
    if {$frozen} {
      lappend frozen_objects $inst
    }
  }
}
global_connect
foreach object $frozen_objects {
  $object setDoNotTouch 1
}

# count by kind and region
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_r\d+_c\d+_(.+)$} [$inst getName] -> kind]} {
    lappend spares [list $inst $kind]
  }
}
set kinds {}
set regions {}
set third_x [expr {([$core xMax] - [$core xMin]) / 3.0}]
set third_y [expr {([$core yMax] - [$core yMin]) / 3.0}]
foreach item $spares {
  lassign $item inst kind
  dict incr kinds $kind
  lassign [$inst getLocation] x y
  set region [lindex {south middle north} [expr {min(2, int(($y - [$core yMin]) / $third_y))}]]-[lindex {west centre east} [expr {min(2, int(($x - [$core xMin]) / $third_x))}]]
  dict incr regions $region
}
utl::info FLW 992 "spare cells: [dict size $groups] groups on the $::env(SPARE_PITCH) um grid, $moved of them off their cell's centre, [llength $spares] cells"
foreach kind [lsort [dict keys $kinds]] {
  utl::info FLW 993 "spare $kind: [dict get $kinds $kind]"
}
foreach region [lsort [dict keys $regions]] {
  utl::info FLW 994 "spare cells in the $region of the core: [dict get $regions $region]"
}

# farthest register from its nearest group
set registers {}
set inside {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    set register [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[::spare_site_free {*}$register 0 0]} {
      lappend registers $register
    } else {
      lappend inside $register
    }
  }
}
proc ::spare_farthest {registers groups} {
  set worst 0
  foreach register $registers {
    lassign $register x y
    set nearest {}
    dict for {name place} $groups {
      lassign $place gx gy
      set distance [expr {hypot($gx - $x, $gy - $y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    set worst [expr {max($worst, $nearest)}]
  }
  return [expr {$worst / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
utl::info FLW 995 [format "farthest register from a spare group: %.1f um for %d registers outside keep-outs, %.1f um for %d inside" \
  [::spare_farthest $registers $groups] [llength $registers] [::spare_farthest $inside $groups] [llength $inside]]
