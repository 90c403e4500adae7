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
