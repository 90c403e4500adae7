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
