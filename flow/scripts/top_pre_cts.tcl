# weight SRAM clocks
# The tree builder puts SRAMs on a macro tree of their own, apart from the registers that
# capture their read data, which left them clocked hundreds of picoseconds away from those
# registers. Their clock pins are taken off the tree here and hung on the leaf net of the
# nearest capturing register once the tree is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set pin [$inst findITerm $name]
    lappend ::sram_clock_pins [list $inst $name [[$pin getNet] getName]]
    $pin disconnect
  }
}
utl::info FLW 970 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"

# partition clock gates
# Each partition's clock gate sits beside the partition's clock pin, up to 2.5 mm from the
# core_clk root, and the partition adds its own insertion behind the gate (0.65 to 0.75 ns fast,
# 1.39 to 1.64 ns slow, from its timing views). Hung on a leaf of the register tree, the gate put
# the partitions' flops 1.6 ns (fast) to 2.7 ns (slow) after the top's (record top-4). The gates
# are taken off the tree here and fed from the trunk after it is built.
set ::partition_gate_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  foreach load [$gclk getITerms] {
    if {[[[$load getInst] getMaster] getName] eq "grd_partition"} {
      set pin [$inst findITerm CLK]
      lappend ::partition_gate_pins [list $inst [$load getInst] [[$pin getNet] getName]]
      $pin disconnect
    }
  }
}
if {[llength $::partition_gate_pins] != 4} {
  utl::error FLW 973 "[llength $::partition_gate_pins] partition clock gates found, not 4"
}
utl::info FLW 974 "[llength $::partition_gate_pins] partition clock gates held off the tree"

# control clock divider
# The divider register and the clock mux's shift input are taken off the tree and fed from its
# root once it is built. Hung on a leaf, the divider put the control flops 2.2 ns after the core
# flops (record top-8). ctrl_phase stays on the tree, since it is timed to its port like every
# other core output register.
set mux {}
foreach inst [$block getInsts] {
  if {[string match "u_clock_divider*u_ctrl_clock_mux*" [$inst getName]] && [$inst findITerm A1] ne "NULL"} {
    set mux $inst
  }
}
if {$mux eq {}} {
  utl::error FLW 983 "control clock mux not found"
}
set ctrl_net [[[$mux findITerm X] getNet] getName]
set divider {}
foreach term [[[$mux findITerm A0] getNet] getITerms] {
  if {[$term isOutputSignal]} {
    set divider [$term getInst]
  }
}
# The divider's output also feeds its own toggle, ctrl_phase and the scan chain. Those loads go
# behind a buffer, so that the output drives the mux alone, and the hold repair on them cannot
# load the clock path.
set divider_q [[$divider findITerm Q] getNet]
set ::divider_split [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] divider_data_buffer]
set split $::divider_split
$split setLocation {*}[$divider getLocation]
$split setPlacementStatus PLACED
set divider_data [odb::dbNet_create $block divider_data]
foreach term [$divider_q getITerms] {
  if {[$term isInputSignal] && [$term getInst] ne $mux} {
    $term disconnect
    $term connect $divider_data
  }
}
[$split findITerm A] connect $divider_q
[$split findITerm X] connect $divider_data
set ::divider_clock_pins [list [$divider findITerm CLK] [$mux findITerm A1]]
foreach pin $::divider_clock_pins {
  $pin disconnect
}
utl::info FLW 984 "[$divider getName]/CLK and [$mux getName]/A1 held off the tree"

# sample clock trunk
source [file join [file dirname [info script]] top_sample_trunk.tcl]

# control clock taps
source [file join [file dirname [info script]] top_ctrl_trunk.tcl]

# The builder works from the listed nets only, so the trunk above the sample taps and the chains
# above the control taps are kept.
set roots [list [[[$block findBTerm core_clk] getNet] getName] {*}$::ctrl_tap_nets \
  [[[$block findBTerm pixel_clk] getNet] getName] {*}$::sample_tap_nets]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$roots}"
utl::info FLW 985 "tree roots: $roots"
