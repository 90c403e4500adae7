set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

proc um {value} {
  upvar 1 dbu dbu
  return [expr {round($value * $dbu)}]
}

proc instances_of {master} {
  upvar 1 block block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $item 1]
  }
  return $insts
}

proc place_fixed {inst x y orientation} {
  upvar 1 dbu dbu
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 930 "[$inst getName] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}

# partitions
# u_partition0 to u_partition3 from west to east on the south edge of the core, 30 um apart.
# The pitch is a whole number of sites, so every partition's pins keep the same track offset.
set partitions [instances_of grd_partition]
if {[llength $partitions] != 4} {
  utl::error FLW 931 "expected 4 partitions, found [llength $partitions]"
}
set partition_width [[[lindex $partitions 0] getMaster] getWidth]
set partition_height [[[lindex $partitions 0] getMaster] getHeight]
set pitch [expr {($partition_width + [um 30.0] + $site_width - 1) / $site_width * $site_width}]
set x [$core xMin]
foreach inst $partitions {
  place_fixed $inst $x [$core yMin] R0
  set x [expr {$x + $pitch}]
}
set strip_bottom [expr {[$core yMin] + $partition_height}]
if {[expr {$x - $pitch + $partition_width}] > [$core xMax]} {
  utl::error FLW 932 "the partitions overrun the core"
}

# weight SRAMs
# Banks 0 and 1 west of a 300 um gap in the middle of the north edge, banks 2 and 3 east of it, in
# R0 with their pins facing south and flush with the top of the core.
set srams [instances_of RM_IHPSG13_2P_1024x32_c2_bm_bist]
if {[llength $srams] != 4} {
  utl::error FLW 933 "expected 4 weight SRAMs, found [llength $srams]"
}
set sram_width [[[lindex $srams 0] getMaster] getWidth]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set gap [um 300.0]
set apart [um 40.0]
set sram_y [expr {[$core yMax] - $sram_height}]
set sram_x [list \
  [expr {$middle - $gap / 2 - 2 * $sram_width - $apart}] \
  [expr {$middle - $gap / 2 - $sram_width}] \
  [expr {$middle + $gap / 2}] \
  [expr {$middle + $gap / 2 + $sram_width + $apart}]]
foreach inst $srams x $sram_x {
  place_fixed $inst [expr {$x / $site_width * $site_width}] $sram_y R0
}

# keep-outs
# Each pair of SRAMs gets one hard blockage, 10 um wider than the pair, which also covers the space
# between them. The channels between partitions get soft blockages, so that global placement leaves
# them empty while buffers on the scan nets from the south edge can still land there.
set halo [um 10.0]
foreach {west east} $srams {
  odb::dbBlockage_create $block \
    [expr {[[$west getBBox] xMin] - $halo}] [expr {$sram_y - $halo}] \
    [expr {[[$east getBBox] xMax] + $halo}] [$core yMax]
}
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
  set channel [odb::dbBlockage_create $block \
    [[$left getBBox] xMax] [$core yMin] [[$right getBBox] xMin] $strip_bottom]
  $channel setSoft
}
# a thin strip above the partitions keeps cells clear of their pin edge
odb::dbBlockage_create $block [$core xMin] $strip_bottom [$core xMax] [expr {$strip_bottom + [um 2.0]}]
