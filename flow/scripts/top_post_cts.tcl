# weight SRAM clocks
# Each SRAM clock pin joins the leaf net of the flop nearest to the SRAM among those that take
# its read data, so the SRAM and its capture share one leaf buffer.
set block [ord::get_db_block]
# The pins hang on a buffer of their own beside the SRAM, a copy of the leaf's buffer driven from
# the net that drives the leaf, so the SRAM is clocked at the leaf's depth and the leaf keeps its
# fanout of 8: with the pins on the leaf itself it reached 10 and 11, over the limit of 8
# (record top-4).
set ::sram_clock_nets {}
proc ::sram_clock_net {block sram name leaf} {
  if {[dict exists $::sram_clock_nets [$leaf getName]]} {
    return [dict get $::sram_clock_nets [$leaf getName]]
  }
  set driver {}
  foreach term [$leaf getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq {}} {
    utl::error FLW 977 "leaf net [$leaf getName] has no driving buffer"
  }
  set parent [[$driver findITerm A] getNet]
  set index [dict size $::sram_clock_nets]
  set buffer [odb::dbInst_create $block [$driver getMaster] sram_clock_buffer$index]
  set box [[$sram findITerm $name] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[[$sram getBBox] yMin] - 8 * $dbu}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_buffer${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  set loads 0
  foreach term [$parent getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  utl::info FLW 978 "[$buffer getName] beside [$sram getName], driven from [$parent getName] ([expr {$loads}] loads)"
  dict set ::sram_clock_nets [$leaf getName] $net
  return $net
}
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
    [$inst findITerm $name] connect [::sram_clock_net $block $inst $name [$best getNet]]
  }
  utl::info FLW 972 "[$inst getName]/$name on [[[$inst findITerm $name] getNet] getName]"
}

# partition clock feeds
# Each partition clock gate is fed from the root buffer of the tree through a chain of
# PARTITION_FEED_STAGES buf_16, spaced evenly from the root to the gate, and drives the partition's
# clock pin through a buf_8, since the gate's own drive took 0.38 ns (fast) into the pin. Every
# chain has the same number of stages, so the four partitions are clocked together whatever their
# distance from the root; fed from the nearest trunk buffer instead, partition 3 (1,549 um, 10
# buffers) was clocked 2.1 ns (slow) after partition 1 (270 um, 1 buffer), against the 0.8 ns of
# skew that the clock budgets allow (record top-4). Eight stages reach the outer partitions at
# about 310 um spacing and bring the partitions' flops, with their own insertion of 1.4 to 1.6 ns
# (slow), to about the mean arrival of the top's registers: with ten, the latest partition flop
# came 0.955 ns (slow) after the earliest top register, and with eight 0.786 ns (record top-5).
# On top-9's layout eight stages put the partitions' flops at 3.08 to 3.52 ns (slow) and the
# top's registers at 2.50 to 3.09 ns. Five stages, each with a longer leg, take about 0.27 ns off
# every chain, and with the top's register tree two buffers behind the root (below) the two sets
# overlap.
set dbu [$block getDbUnitsPerMicron]
set root [$block findInst clkbuf_0_core_clk]
if {$root eq "NULL"} {
  utl::error FLW 975 "no root buffer of core_clk found"
}
set stages [expr {[info exists ::env(PARTITION_FEED_STAGES)] ? $::env(PARTITION_FEED_STAGES) : 5}]

# top register tree delay
# On top-9's placement the builder's register tree started 0.12 ns earlier than on top-8's, and
# the top's registers and the partitions' flops spanned 1.09 ns (slow) at the clock tree stage
# against 0.8. The builder's first level hangs on CORE_TREE_DELAY_STAGES buf_16 beside the root,
# so that the top's registers and SRAMs arrive later while the partition feeds and the divider
# feed still start at the root.
set root_net [[$root findITerm X] getNet]
set tree_loads {}
foreach term [$root_net getITerms] {
  if {[$term isInputSignal]} {
    lappend tree_loads $term
  }
}
set delay_stages [expr {[info exists ::env(CORE_TREE_DELAY_STAGES)] ? $::env(CORE_TREE_DELAY_STAGES) : 2}]
lassign [$root getLocation] rx ry
set net $root_net
for {set step 1} {$step <= $delay_stages} {incr step} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] core_tree_delay$step]
  $inst setLocation [expr {$rx + 12 * $step * $dbu}] $ry
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block core_tree_delay${step}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  set net $out
}
foreach term $tree_loads {
  $term disconnect
  $term connect $net
}
utl::info FLW 987 "[llength $tree_loads] first-level loads of the core tree behind $delay_stages buffers"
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
lassign [$root getLocation] bx by
foreach item $::partition_gate_pins {
  lassign $item gate partition old
  lassign [$gate getLocation] gx gy
  # down from the root to a lane 100 um above the partitions, below the weight SRAMs, along it,
  # and down to the gate, so that no buffer stands over an SRAM or a partition
  set lane [expr {min($by, $gy + 100 * $dbu)}]
  set legs [list [list $bx $by $bx $lane] [list $bx $lane $gx $lane] [list $gx $lane $gx $gy]]
  set distance 0
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    set distance [expr {$distance + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set net [[$root findITerm X] getNet]
  for {set step 1} {$step <= $stages} {incr step} {
    set along [expr {$distance * double($step) / ($stages + 1)}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$along <= $length} {
        set fraction [expr {$length > 0 ? $along / double($length) : 0.0}]
        set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
        set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
        break
      }
      set along [expr {$along - $length}]
    }
    set net [::feed_buffer $block sg13g2_buf_16 partition_feed${index}_$step $x $y $net]
  }
  [$gate findITerm CLK] connect $net
  # buffer between the gate and the partition's clock pin
  set pin [$partition findITerm core_clk]
  set gclk [$pin getNet]
  $pin disconnect
  set out [::feed_buffer $block sg13g2_buf_8 partition_clock_buffer$index $gx $gy $gclk]
  $pin connect $out
  utl::info FLW 976 [format "%s: gate fed from %s, %.0f um, %d buffers" [$partition getName] [$root getName] \
    [expr {$distance / double($dbu)}] $stages]
  incr index
}

# control clock divider
# The divider register and the mux's shift input hang on a chain of buffers from the root, so
# that the divider's clock-to-output, the mux and the control tree take the place of the core
# tree's lower levels and the control flops land within the core flops' arrivals. The tree
# builder moves the mux to the middle of the control flops, 700 um from where the placer left
# the divider, whose weak output then took 1.1 ns (slow) to reach it (record top-9), so the
# divider and its data buffer are moved into the rows below the mux.
set mux [[lindex $::divider_clock_pins 1] getInst]
set divider [[lindex $::divider_clock_pins 0] getInst]
lassign [$mux getLocation] mx my
set height [[$divider getMaster] getHeight]
$divider setLocation $mx [expr {$my - $height}]
$::divider_split setLocation $mx [expr {$my - 2 * $height}]
# The chain, spaced evenly from the root to the divider, puts the control flops inside the core
# flops' window at both corners, 0.102 ns a stage (slow, routed); with one stage they came 0.46 ns
# early, with five 0.18 ns (record top-9). In shift mode the divider is a port register of
# rst_n, whose clock sign-off holds within 1.2 ns of the core port registers' mean: with eight
# stages it came 1.51 ns early (record top-9). With sixteen it came 0.98 ns early, and the
# control flops ended 0.12 ns after the 0.8 ns window that the core and control flops share
# (record top-10). The window's early edge was one core register on a branch of the tree, below;
# with that register on a leaf of its own, fifteen stages left 0.075 ns in the window and 0.13 ns
# of port skew (record top-11). The control taps (top_ctrl_trunk.tcl) bring the control flops
# earlier, so fourteen stages keep them inside the window and leave about 0.09 ns of port skew.
set net [[$root findITerm X] getNet]
set divider_stages [expr {[info exists ::env(DIVIDER_FEED_STAGES)] ? $::env(DIVIDER_FEED_STAGES) : 14}]
for {set step 1} {$step <= $divider_stages} {incr step} {
  set fraction [expr {double($step) / ($divider_stages + 1)}]
  set net [::feed_buffer $block sg13g2_buf_16 divider_feed$step [expr {round($bx + ($mx - $bx) * $fraction)}] \
    [expr {round($by + ($my - $by) * $fraction)}] $net]
}
foreach pin $::divider_clock_pins {
  $pin connect $net
}
utl::info FLW 986 "divider clock pins fed from [$root getName] through $divider_stages buffers"
global_connect

# registers on branches of the tree
# The builder hangs a few registers on a branch net beside the tree buffers that it drives, so that
# they arrive one leaf buffer early: on top-10's layout one core register came at 2.720 ns (slow),
# 0.08 ns before the next, and set the early edge of the core and control window. A register of
# core_clk or ctrl_clk on a net of the builder that also drives tree buffers gets a leaf buffer of
# its own, of the branch driver's kind, beside it. The sample trees below the trunk's taps are left
# as built (their budgets are met, record top-10).
set branch_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_\d+_\d+_\d+_((core|ctrl)_clk|ctrl_tap\d+_net)$} [$net getName]]} {
    continue
  }
  set buffers 0
  set registers {}
  set driver {}
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[$term isInputSignal]} {
      if {[string match clkbuf_* [[$term getInst] getName]]} {
        incr buffers
      } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend registers $term
      }
    }
  }
  if {$buffers == 0 || [llength $registers] == 0 || $driver eq {}} {
    continue
  }
  foreach term $registers {
    set leaf [odb::dbInst_create $block [$driver getMaster] branch_leaf$branch_index]
    $leaf setLocation {*}[[$term getInst] getLocation]
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block branch_leaf${branch_index}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm X] connect $leaf_net
    $term disconnect
    $term connect $leaf_net
    utl::info FLW 979 "[[$term getInst] getName]: moved from branch [$net getName] to [$leaf getName]"
    incr branch_index
  }
}
global_connect

# clock fanout
# On top-9's placement the builder left two buffers of one sample tap's tree driving 16 buffers
# each, over the fanout limit of 8. Such a driver gets a copy, fed from its own input net and
# placed at a load near the middle of the half it takes, which drives the loads east of the
# median.
foreach inst [$block getInsts] {
  set out [$inst findITerm X]
  if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set net [$out getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [list [lindex [[$term getInst] getLocation] 0] $term]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set moved [lrange $loads [expr {[llength $loads] / 2}] end]
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  $copy setLocation {*}[[[lindex $moved [expr {[llength $moved] / 2}] 1] getInst] getLocation]
  $copy setPlacementStatus PLACED
  set split_net [odb::dbNet_create $block [$net getName]_split]
  $split_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm X] connect $split_net
  foreach item $moved {
    set term [lindex $item 1]
    $term disconnect
    $term connect $split_net
  }
  utl::info FLW 988 "[$net getName]: [llength $moved] of [llength $loads] loads moved to [$copy getName]"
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
