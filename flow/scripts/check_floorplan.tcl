set targets [dict create \
  MAX_ROUTING_LAYER TopMetal1 \
  SRAM_ORIENTATIONS {R0 MX R0 MX} \
  SRAM_HALO 10 \
  utilization_margin 8 \
  sram RM_IHPSG13_2P_1024x32_c2_bm_bist]

set problems {}
proc problem {text} {
  global problems
  lappend problems $text
  puts "FLOORPLAN-CHECK: $text"
}

# flow settings
# Only plain 'export NAME = value' lines are read; a setting built from other variables is not.
set settings [dict create]
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach name {MAX_ROUTING_LAYER SRAM_ORIENTATIONS SRAM_HALO PLANNED_UTILIZATION} {
  if {![dict exists $settings $name]} {
    problem "$name is not set in $::env(CHECK_SETTINGS)"
    dict set settings $name {}
  }
}
foreach name {MAX_ROUTING_LAYER SRAM_ORIENTATIONS} {
  if {[dict get $settings $name] ne [dict get $targets $name]} {
    problem "$name is '[dict get $settings $name]', the floorplan needs '[dict get $targets $name]'"
  }
}
if {![string is double -strict [dict get $settings SRAM_HALO]] || [dict get $settings SRAM_HALO] < [dict get $targets SRAM_HALO]} {
  problem "SRAM_HALO is '[dict get $settings SRAM_HALO]', at least [dict get $targets SRAM_HALO] um is needed"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# routing layers
set top_layer [[ord::get_db_tech] findLayer [dict get $targets MAX_ROUTING_LAYER]]
foreach net {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[dict get $targets MAX_ROUTING_LAYER] ni $layers} {
    problem "$net has no block pin on [dict get $targets MAX_ROUTING_LAYER]"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getGeometry] {
    if {[[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
      problem "net [$net getName] is routed above [dict get $targets MAX_ROUTING_LAYER]"
      break
    }
  }
}

# SRAMs: one column on the west edge, banks 0 to 3 from north to south
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [dict get $targets sram]} {
    continue
  }
  if {[regexp {bank[_\\\[]*(\d+)} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  } else {
    problem "no bank number in [$inst getName]"
  }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  problem "SRAMs of banks [dict keys $banks] found, banks 0 to 3 expected"
}
set previous_y {}
set halo [expr {round([dict get $targets SRAM_HALO] * $dbu)}]
foreach bank [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $bank]
  set box [$inst getBBox]
  set wanted [lindex [dict get $targets SRAM_ORIENTATIONS] $bank]
  if {[$inst getOrient] ne $wanted} {
    problem "bank $bank [$inst getName] is in [$inst getOrient], planned $wanted"
  }
  if {![$inst isFixed]} {
    problem "bank $bank is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    problem "bank $bank is off the manufacturing grid"
  }
  if {[$box xMin] - [$core xMin] > $halo} {
    problem "bank $bank is [expr {([$box xMin] - [$core xMin]) / double($dbu)}] um from the west edge of the core"
  }
  if {$previous_y ne {} && [$box yMax] > $previous_y} {
    problem "bank $bank is not south of bank [expr {$bank - 1}]"
  }
  set previous_y [$box yMin]

  # keep-out: a hard blockage covers the halo, and no cell lies in it
  set x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    problem "no hard placement blockage covers bank $bank and its [dict get $targets SRAM_HALO] um halo"
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set area [$cell getBBox]
    if {[$area xMax] > $x1 && [$area xMin] < $x2 && [$area yMax] > $y1 && [$area yMin] < $y2} {
      problem "[$cell getName] lies in the halo of bank $bank"
      break
    }
  }
}

# pin sides: scan pins on the south edge, every other pin on the north edge
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [expr {[string match scan_* $name] ? "south" : "north"}]
  set edge [expr {$side eq "south" ? [$die yMin] : [$die yMax]}]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    problem "port $name has no pin"
    continue
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    if {[$box yMin] != $edge && [$box yMax] != $edge} {
      problem "pin $name is not on the $side edge"
    }
  }
}

# utilization of the core by cells and SRAMs
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set planned [dict get $settings PLANNED_UTILIZATION]
if {![string is double -strict $planned] || abs($utilization - $planned) > [dict get $targets utilization_margin]} {
  problem [format "utilization %.1f%% is not within %d points of the planned %s%%" $utilization [dict get $targets utilization_margin] $planned]
}

# scan chain from scan_in to scan_out, through buffers only
# Spare flops, whose clock is tied low, belong to no chain.
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    set clock [[$inst findITerm CLK] getNet]
    set tied 0
    if {$clock ne "NULL"} {
      foreach pin [$clock getITerms] {
        if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] eq "sg13g2_tielo"} {
          set tied 1
        }
      }
    }
    if {$tied && [string match spare_* [$inst getName]]} {
      incr spare_flops
      continue
    }
    incr flops
  } elseif {[regexp {_df\w*_\d+$} [[$inst getMaster] getName]]} {
    problem "[$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
  }
}
set net [[$block findBTerm scan_in] getNet]
set length 0
set reached 0
while {$net ne "NULL" && $length <= $flops} {
  set next {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq "scan_out"} {
        set reached 1
      }
    }
    foreach pin [$current getITerms] {
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SCD"} {
        lappend next $inst
      } elseif {[$pin isInputSignal] && [regexp {_(buf|dlygate)\w*$} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $seen} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  if {$reached || [llength $next] != 1} {
    break
  }
  incr length
  set net [[lindex $next 0] findITerm Q]
  set net [$net getNet]
}
if {!$reached || $length != $flops} {
  problem "the scan chain from scan_in reaches $length of $flops scan flops[expr {$reached ? {} : { and does not reach scan_out}}]"
}

puts "spare flops outside the chain: $spare_flops"
puts [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), scan chain %d flops" \
  $utilization $cell_area $macro_area $core_area $length]
if {[llength $problems]} {
  puts "FLOORPLAN-CHECK: [llength $problems] problems in $::env(CHECK_ODB) with $::env(CHECK_SETTINGS)"
  exit 1
}
puts "floorplan check passed"
