# scan chains of the top, one for each clock
# Chains 0 to 3 run inside the partitions. The control chain is clocked by core_clk in shift
# mode, through the control clock mux, but it stays apart so that no chain mixes clock trees.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains [dict create \
  [[$block findBTerm core_clk] getNet] 4 \
  [[sta::sta_to_db_pin [get_pins u_clock_divider/u_ctrl_clock_mux/u_mux/X]] getNet] 5 \
  [[$block findBTerm sample_clk] getNet] 6 \
  [[$block findBTerm pixel_clk] getNet] 7]

set members [dict create 4 {} 5 {} 6 {} 7 {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $chains $clock]} {
    utl::error FLW 920 "[$inst getName] is clocked by [$clock getName], which has no chain"
  }
  dict lappend members [dict get $chains $clock] $inst
}

# order by location
# Bands of 40 um from south to north, taken west to east and east to west in turn. The last flop
# is never a synchronizer's first stage, whose output would then reach a scan port.
set band [expr {40 * $dbu}]
dict for {chain insts} $members {
  if {![llength $insts]} {
    utl::error FLW 921 "chain $chain has no flops"
  }
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match *meta* [[lindex $order $last] getName]]} {
      break
    }
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # stitch
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
      $q connect $previous
    }
  }

  # scan output from the last flop, in place of the tie in the netlist
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  utl::info FLW 922 "chain $chain: [llength $order] flops, ends on [[lindex $order end] getName]"
}
