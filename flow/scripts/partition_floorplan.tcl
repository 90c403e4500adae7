set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram RM_IHPSG13_2P_1024x32_c2_bm_bist
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]

# banks by hierarchy
# The SRAM of bank b sits inside the accumulator instance of bank b, so the bank number is read from the
# instance path (g_bank[2].u_accumulator/u_sram/u_macro, or u_bank2/...).
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} {
    continue
  }
  set name [$inst getName]
  if {![regexp {bank[_\\\[]*(\d+)} $name -> bank]} {
    utl::error FLW 901 "no bank number in the SRAM instance $name"
  }
  dict set banks $bank $inst
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  utl::error FLW 902 "expected SRAMs of banks 0 to 3, found [dict keys $banks]"
}

# row and site grid
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set height [[[dict get $banks 0] getMaster] getHeight]

proc row_below {y} {
  upvar 1 core core row_height row_height
  set origin [$core yMin]
  return [expr {$origin + (($y - $origin) / $row_height) * $row_height}]
}

# column on the west edge
# From north to south: bank 0 with its pins facing south (R0), a pin channel, bank 1 facing bank 0 (MX),
# bank 2 back to back with bank 1, a pin channel, and bank 3 facing bank 2. SRAM_ORIENTATIONS gives them by bank.
set x [$core xMin]
set gap [expr {2 * $row_height}]
set bank3_y [$core yMin]
set bank0_y [row_below [expr {[$core yMax] - $height}]]
set channel [expr {($bank0_y - $bank3_y - 3 * $height - $gap) / 2}]
set bank2_y [row_below [expr {$bank3_y + $height + $channel}]]
set bank1_y [expr {[row_below [expr {$bank2_y + $height}]] + $row_height + $gap}]

lassign $::env(SRAM_ORIENTATIONS) orient0 orient1 orient2 orient3
set plan [dict create \
  0 [list $bank0_y $orient0] \
  1 [list $bank1_y $orient1] \
  2 [list $bank2_y $orient2] \
  3 [list $bank3_y $orient3]]

dict for {bank place} $plan {
  lassign $place y orientation
  set inst [dict get $banks $bank]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation
  set box [$inst getBBox]
  utl::info FLW 903 "bank $bank [$inst getName] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]"
}
utl::info FLW 904 "pin channels [expr {($bank2_y - $bank3_y - $height) / double($dbu)}] and [expr {($bank0_y - $bank1_y - $height) / double($dbu)}] um"

# keep-outs
# Each SRAM gets a hard placement blockage one halo wider than itself, which also fills the
# narrow gap between banks 1 and 2, so that no cell lands where only the SRAM pins could reach it.
dict for {bank inst} $banks {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] \
    [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] \
    [expr {min([$box yMax] + $halo, [$core yMax])}]
}
