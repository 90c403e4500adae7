# ECO on the routed top
# After routing, one-corner reads found hold misses at partition inputs, where the repair before
# routing had left 0.1 ns, slew and load misses at weight SRAM pins (record top-4), and setup and
# electrical misses of their own (record top-5). This stage reads the sign-off command's
# extraction of the routed layout (ECO_SPEF_DIR) with the project's functional constraints at the
# slow and fast corners, and, in this order:
# - mends setup misses at the slow corner by sizing cells in place, with ECO_SETUP_MARGIN; no
#   buffers are added or removed, so the repair's hold cells stay (top-5 routed 0.36 ns short on
#   a weight bank adder that carries two of them);
# - swaps each driver over its capacitance limit, or driving a pin over its slew limit, for a
#   larger one of its kind;
# - puts a delay cell in front of each partition or SRAM input, and each other hold endpoint,
#   under ECO_HOLD_MARGIN of hold, the smallest that covers the shortfall, if the pin's setup
#   slack at the slow corner leaves room for it;
# - puts a buffer in front of each SRAM input whose slew is above ECO_SLEW_LIMIT, and behind each
#   SRAM output whose load is above ECO_LOAD_LIMIT (pF; the SRAM's limit is 0.064) and each
#   partition output whose net breaks the slew or load limits.
# New cells stand beside the macro edge that holds the pin, or on the endpoint's cell; cells that
# keep their master and place are locked while the new and resized ones are legalized. Only the
# nets of new, resized or moved cells are rerouted. With ECO_DRY set, the session only lists what
# it would change. Paths to and from the control clock are left out: with two corners loaded,
# its latency mixes them (record top-3).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
# the sign-off command's own extraction of the routed layout, one file for each corner: the
# flow's nominal extraction read the top 0.28 ns better in setup and 0.065 ns better in hold
# than sign-off did (record top-5)
foreach corner $::env(CORNERS) {
  set files [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
  if {[llength $files] != 1} {
    utl::error FLW 988 "no single $corner parasitics file in $::env(ECO_SPEF_DIR)"
  }
  read_spef -corner $corner [lindex $files 0]
}
set hold_margin $::env(ECO_HOLD_MARGIN)
set slew_limit $::env(ECO_SLEW_LIMIT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Paths to and from the control clock are left out of this session's repairs: with two corners
# loaded, its latency mixes them (record top-3), and one-corner reads give them ns to spare.
set_false_path -setup -from [get_clocks ctrl_clk]
set_false_path -setup -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks ctrl_clk]
set_false_path -hold -to [get_clocks ctrl_clk]
report_worst_slack -min
report_worst_slack -max

# electrical limits: top-5 routed with 2-pin nets of up to 1.3 mm between placement's repair
# buffers, over their drivers' capacitance limits (754 fF on a buf_2 whose limit is 600). Each
# driver over its capacitance limit, or driving a pin over its slew limit, is swapped for the next
# sizes of its kind until the larger cell has at least twice the drive (buf_1 and buf_2 to buf_8).
# Repair by buffering (repair_design) stops on the routed layout (RSZ-0074).
# Slew is read against ECO_MAX_SLEW (2.25 ns, 10% under the cells' 2.507), because setup sizing
# and rerouting come after this read: in top-11 a nand3_1 read at 2.306 ns here reached 2.525 ns
# at sign-off, once its load was upsized for setup and its net rerouted.
set max_slew [expr {[info exists ::env(ECO_MAX_SLEW)] ? $::env(ECO_MAX_SLEW) : 2.25}]
set_max_transition $max_slew [current_design]
set drivers {}
set block_outputs {}
foreach check {-max_slew -max_capacitance} {
  # the body runs inside with_output_to_variable's own scope, so the check is put in by value
  sta::with_output_to_variable report "report_check_types $check -violators"
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      set cell [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {![[$cell getMaster] isBlock] && $cell ni $drivers} {
        lappend drivers $cell
      } elseif {[[$cell getMaster] getName] eq "grd_partition" && [get_full_name $driver] ni $block_outputs} {
        lappend block_outputs [get_full_name $driver]
      }
    }
  }
}
utl::info FLW 989 "[llength $drivers] drivers and [llength $block_outputs] partition outputs over their electrical limits"

# Every edit needs the incremental router to be listening: without it, swapMaster stops the
# session, and nets made before it starts get no route (two clock nets of top-7 were left open).
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# registers on branch nets of a clock tree
# The tree builder left three kernel flops on a 1.85 mm branch net of the core tree, among leaf
# buffers, where they saw 286 ps of clock slew at the typical corner against 150 (record top-6).
# Registers on a clock net that also drives buffers, and spans more than ECO_BRANCH_SPAN um, get
# a buffer of their own beside them, a copy of the net's driver, so that the long wire ends at a
# buffer input. This edit comes before the timing lists, so that they see the added stage.
set clock_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set buffers 0
  set registers {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$term getIoType] eq "OUTPUT"} {
      set driver $inst
    } elseif {[$master isSequential]} {
      lappend registers $term
    } elseif {![$master isBlock]} {
      incr buffers
    }
  }
  set box [$net getTermBBox]
  set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($dbu)}]
  if {$driver eq {} || !$buffers || ![llength $registers] || $span <= $::env(ECO_BRANCH_SPAN)} {
    continue
  }
  set x 0
  set y 0
  foreach term $registers {
    lassign [[$term getInst] getLocation] rx ry
    incr x $rx
    incr y $ry
  }
  set count [llength $registers]
  set index [llength $clock_buffers]
  set buffer [odb::dbInst_create $block [$driver getMaster] eco_clock_$index]
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block eco_clock_${index}_net]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  foreach term $registers {
    $term disconnect
    $term connect $leaf
  }
  lappend clock_buffers $buffer
  utl::info FLW 987 [format "%s: %d registers on %s (%.0f um) moved to a buffer of their own" \
    [$buffer getName] $count [$net getName] $span]
}

# divider clock
# In shift mode the divider is a port register of rst_n, whose clock sign-off holds within 1.2 ns
# of the core port registers' mean. On signoff-7's layout it came 1.210 ns early, while the core
# and control flops kept 0.081 ns of their 0.8 ns window (slow). Buffers in front of the divider's
# clock pin alone, one for each cell named in ECO_DIVIDER_BUFFER, bring it later. The clock mux
# input that clocks the control flops in shift mode stays on the feed, so in functional mode only
# the control tree moves by the same amount. With one sg13g2_buf_1 the divider came 1.100 ns early
# and the window took 0.769 ns (record top-14). On signoff-8's layout, whose core port registers
# average 3.108 ns, one sg13g2_buf_1 left the divider 1.274 ns early (record top-15).
if {[info exists ::env(ECO_DIVIDER_BUFFER)] && $::env(ECO_DIVIDER_BUFFER) ne ""} {
  set dividers {}
  foreach inst [$block getInsts] {
    if {[string match {u_clock_divider*divider_q$*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend dividers $inst
    }
  }
  if {[llength $dividers] != 1 || [[[lindex $dividers 0] findITerm CLK] getNet] eq "NULL"} {
    utl::error FLW 978 "divider clock: [llength $dividers] divider registers, buffers $::env(ECO_DIVIDER_BUFFER)"
  }
  set divider_clock [[lindex $dividers 0] findITerm CLK]
  set stage 0
  foreach name $::env(ECO_DIVIDER_BUFFER) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 978 "divider clock: no cell $name"
    }
    set feed [$divider_clock getNet]
    set suffix [expr {$stage ? "_$stage" : ""}]
    set buffer [odb::dbInst_create $block $master eco_divider_clock$suffix]
    $buffer setLocation {*}[[$divider_clock getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block eco_divider_clock${suffix}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $leaf
    $divider_clock disconnect
    $divider_clock connect $leaf
    if {[$feed getWire] ne "NULL"} {
      odb::dbWire_destroy [$feed getWire]
    }
    utl::info FLW 977 "[[$divider_clock getInst] getName]: clock moved from [$feed getName] behind [$buffer getName] ($name)"
    incr stage
  }
}

# partition clock feeds
# Each partition's clock comes through a feed of five stages from the root, whose last stage, the
# buffer partition_clock_bufferP (sg13g2_buf_8), drives the partition's clock pin alone. Partition 1
# lies nearest the core_clk port, and on signoff-8's layout its sinks came 2.809 to 2.987 ns after
# the port at the slow corner, against 2.924 ns and later for the other partitions and 3.110 to
# 3.663 ns for the top's own, so the core clock's skew read 0.853 ns against its budget of 0.8.
# Each time a partition is named in ECO_PARTITION_CLOCK_DELAY, its feed gets one more stage, a copy
# of its last feed buffer in front of that buffer, which moves all of the partition's sinks later by
# one buffer's delay (0.114 ns at the slow corner on signoff-8's layout, record top-15). The
# buffer that drives the clock pin, its net and so the transition at the pin, which the
# partition's timing views take, stay as they were. This edit comes before the timing lists, so
# that the hold repair at the partition's inputs sees the later clock.
if {[info exists ::env(ECO_PARTITION_CLOCK_DELAY)]} {
  set partition_stages [dict create]
  foreach partition $::env(ECO_PARTITION_CLOCK_DELAY) {
    if {![regexp {^u_partition(\d)$} $partition -> index]} {
      utl::error FLW 979 "partition clock feed: $partition is no partition instance"
    }
    set last [$block findInst partition_clock_buffer$index]
    if {$last eq "NULL" || [$block findInst $partition] eq "NULL"} {
      utl::error FLW 979 "partition clock feed: $partition or partition_clock_buffer$index not found"
    }
    set input [$last findITerm A]
    set feed [$input getNet]
    if {$feed eq "NULL" || [$feed getSigType] ne "CLOCK"} {
      utl::error FLW 979 "partition clock feed: partition_clock_buffer$index has no clock input"
    }
    set stage [llength [lsearch -all [dict keys $partition_stages] $index,*]]
    dict set partition_stages $index,$stage 1
    set suffix [expr {$stage ? "_$stage" : ""}]
    set buffer [odb::dbInst_create $block [$last getMaster] eco_partition_clock$index$suffix]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    set stage_net [odb::dbNet_create $block eco_partition_clock$index${suffix}_net]
    $stage_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $stage_net
    $input disconnect
    $input connect $stage_net
    if {[$feed getWire] ne "NULL"} {
      odb::dbWire_destroy [$feed getWire]
    }
    utl::info FLW 976 "$partition: clock feed one stage longer, [$buffer getName] ([[$last getMaster] getName]) in front of [$last getName]"
  }
}

# delay cells on setup-critical paths
# Hold repair before routing put three dlygate4sd3_1 (2.0 ns at the slow corner) in series on a
# weight bank adder's path, which top-7 then missed by 0.174 ns in setup. A delay cell whose worst
# setup slack at the slow corner is under ECO_SETUP_MARGIN is swapped for the smallest one; the
# hold lists below then put delay cells at the endpoints that still need them, where setup has
# room.
set shortened 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_dlygate4sd* $master] || $master eq "sg13g2_dlygate4sd1_1"} {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/X"]
  if {$pin eq ""} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < $::env(ECO_SETUP_MARGIN)} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
    utl::info FLW 986 [format "%s: %s to sg13g2_dlygate4sd1_1, setup slack %.3f ns" [$inst getName] $master $slack]
    incr shortened
  }
}
utl::info FLW 985 "$shortened delay cells shortened on setup-critical paths"

# delay cells, smallest first, with their delay at light load at the fast and slow corners (ns,
# from the kit's Liberty tables)
set ::eco_delay_cells {
  {sg13g2_dlygate4sd1_1 0.08 0.25}
  {sg13g2_dlygate4sd2_1 0.12 0.33}
  {sg13g2_dlygate4sd3_1 0.24 0.60}
}
# the smallest delay cell that covers a hold shortfall, or {} where setup leaves no room for it
proc ::eco_delay_cell {hold setup hold_margin} {
  set chosen {}
  foreach item $::eco_delay_cells {
    if {[lindex $item 1] >= $hold_margin - $hold} {
      set chosen $item
      break
    }
  }
  if {$chosen eq {}} {
    set chosen [lindex $::eco_delay_cells end]
  }
  if {$setup ne "" && $setup <= [lindex $chosen 2] + 0.2} {
    return {}
  }
  return [lindex $chosen 0]
}

# macro pins
set edits {}
set macros [get_cells -hierarchical -filter "ref_name == grd_partition || ref_name == RM_IHPSG13_2P_1024x32_c2_bm_bist"]
foreach cell $macros {
  set sram [expr {[get_property $cell ref_name] ne "grd_partition"}]
  foreach pin [get_pins -of_objects $cell] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set slew [get_property $pin slew_max]
    if {$hold ne "" && $hold < $hold_margin} {
      set master [::eco_delay_cell $hold $setup $hold_margin]
      if {$master ne {}} {
        lappend edits [list $iterm hold $master [get_full_name $pin] $hold $setup $slew]
      } else {
        utl::warn FLW 993 [format "%s: hold slack %.3f ns left, setup slack %.3f ns too small" [get_full_name $pin] $hold $setup]
      }
    } elseif {$sram && $slew > $slew_limit} {
      lappend edits [list $iterm slew sg13g2_buf_4 [get_full_name $pin] $hold $setup $slew]
    }
  }
}

# other hold endpoints under the margin: a delay cell beside the endpoint's cell (top-5 routed
# 0.020 ns short of hold on scan hops between two clock leaves of a weight bank)
set mended [dict create]
foreach edit $edits {
  dict set mended [lindex $edit 3] 1
}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set hold [get_property $pin slack_min]
  if {$hold eq "" || $hold >= $hold_margin || [dict exists $mended $name]} {
    continue
  }
  set setup [get_property $pin slack_max]
  set master [::eco_delay_cell $hold $setup $hold_margin]
  if {$master ne {}} {
    lappend edits [list [sta::sta_to_db_pin $pin] hold $master $name $hold $setup {}]
  } else {
    utl::warn FLW 993 [format "%s: hold slack %.3f ns left, setup slack %.3f ns too small" $name $hold $setup]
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

# partition outputs over the slew or load limits
# A partition output drives the top's net from inside its view, so no driver can be swapped: on
# signoff-8's layout u_partition1/drain_pixel[7] drove 1.15 mm of wire to a buffer, whose input
# then read 2.538 ns of slew against 2.507 at sign-off. Such an output gets a buffer beside the
# partition's edge that takes every load of its net, as an SRAM output over its load limit does.
foreach name $block_outputs {
  lappend edits [list [sta::sta_to_db_pin [get_pins $name]] load sg13g2_buf_4 $name partition output {}]
}
foreach edit $edits {
  lassign $edit iterm kind master name a b c
  utl::info FLW 990 [format "%s: %s, %s (%s %s %s)" $name $kind $master $a $b $c]
}

# setup, by sizing in place
# From here on the parasitics of touched nets are estimates: every list above was read from the
# extraction, with only the clock buffers and delay cells above changed.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -repair_tns 100 -verbose
set resized {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
utl::info FLW 995 "[llength $resized] cells resized for setup"
report_worst_slack -max

# the drivers listed above, swapped
foreach cell $drivers {
  set master [[$cell getMaster] getName]
  if {![regexp {^(sg13g2_\w+?)_([0-9]+)$} $master -> kind size]} {
    continue
  }
  set larger {}
  foreach next {2 4 8 16} {
    if {$next >= 4 * $size || ($next >= 2 * $size && $next >= 8)} {
      set candidate [[ord::get_db] findMaster ${kind}_$next]
      if {$candidate ne "NULL"} {
        set larger $candidate
        break
      }
    }
  }
  if {$larger eq {}} {
    foreach next {16 8 4 2} {
      set candidate [[ord::get_db] findMaster ${kind}_$next]
      if {$next > $size && $candidate ne "NULL"} {
        set larger $candidate
        break
      }
    }
  }
  if {$larger ne {}} {
    $cell swapMaster $larger
    utl::info FLW 998 "[$cell getName]: $master to [$larger getName] for its electrical limits"
    continue
  }

  # A driver with no larger cell of its kind gets a buffer beside it that takes its loads: top-10
  # routed a nand4_1, the largest of its kind, into 2.55 ns of slew against 2.51 (record top-10).
  set output {}
  foreach term [$cell getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set output $term
    }
  }
  set net [$output getNet]
  if {[llength [$net getBTerms]]} {
    utl::warn FLW 999 "[$cell getName]: no larger $master for its electrical limits, and its net leaves the block"
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_split_[$cell getName]]
  $buffer setLocation {*}[$cell getLocation]
  $buffer setPlacementStatus PLACED
  set split [odb::dbNet_create $block eco_split_[$cell getName]_net]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $split
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $split
  utl::info FLW 999 "[$cell getName]: no larger $master, its loads moved behind [$buffer getName]"
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[dict get $before [$inst getName]] ne [[$inst getMaster] getName] && $inst ni $resized} {
    lappend resized $inst
  }
}
utl::info FLW 997 "[llength $added] cells added and [llength $resized] resized by repair"
if {[info exists ::env(ECO_DRY)]} {
  exit 0
}
if {![llength $edits] && ![llength $resized] && ![llength $added]} {
  utl::error FLW 991 "nothing to mend"
}

# edits beside each macro pin
set index 0
foreach edit $edits {
  lassign $edit iterm kind master
  set macro [$iterm getInst]
  set box [$iterm getBBox]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_${kind}_$index]
  if {[[$macro getMaster] isBlock]} {
    # beside the macro edge that holds the pin, so that the new cell's own wire stays short
    set edge [$macro getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($pin_y - [$edge yMax]) < abs($pin_y - [$edge yMin])} {
      set y [expr {[$edge yMax] + 2 * $dbu}]
    } else {
      set y [expr {[$edge yMin] - 6 * $dbu}]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    # on the endpoint's own cell; the legalizer puts it beside
    lassign [$macro getLocation] x y
  }
  $inst setLocation $x $y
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
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr index
}
global_connect
# Only new and resized cells move: the rest is locked while they are legalized.
set movable [dict create]
foreach inst [concat $resized $added] {
  dict set movable [$inst getName] 1
}
set index 0
foreach edit $edits {
  lassign $edit iterm kind
  dict set movable eco_${kind}_$index 1
  incr index
}
set locked {}
set where {}
foreach inst [$block getInsts] {
  if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  dict set where [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
# wires of every net on a resized or moved cell are routed again
set rerouted 0
foreach inst [$block getInsts] {
  if {[dict exists $movable [$inst getName]] || [dict get $where [$inst getName]] ne [$inst getLocation]} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
}
utl::info FLW 996 "$rerouted nets to route again"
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
