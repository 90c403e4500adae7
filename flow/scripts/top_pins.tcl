set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc ports {args} {
  upvar 1 block block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {$name eq $pattern || [string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 940 "no port matches $args"
  }
  return $names
}

proc um {value} {
  upvar 1 dbu dbu
  return [expr {double($value) / $dbu}]
}

# the strip above the partitions, north of their pins
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "grd_partition"} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lmap item [lsort -dictionary -index 0 $partitions] {lindex $item 1}]
set strip_bottom [um [expr {[[[lindex $partitions 0] getBBox] yMax] + 20 * $dbu}]]
set strip_top [um [expr {[$core yMax] - 10 * $dbu}]]
set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]

# north edge
# core_clk in the middle, on a track of both Metal2 grids, and the AXI port, rst_n and ctrl_phase
# beside it in the gap between the weight SRAMs.
set clock_x [expr {round($middle / 3.36) * 3.36}]
place_pin -pin_name core_clk -layer Metal2 -location [list $clock_x [um [$die yMax]]] \
  -pin_size {0.3 1.0} -force_to_die_boundary
exclude_io_pin_region -region top:[expr {$clock_x - 1}]-[expr {$clock_x + 1}]
set_io_pin_constraint -pin_names [ports rst_n ctrl_phase axi_*] \
  -region top:[expr {$middle - 130}]-[expr {$middle + 130}]

# west edge, the sample interface in the strip
# The clock pins are 0.3 um wide, so a signal pin on the next Metal3 track stands 0.17 um from
# them, under the 0.21 um of Metal3 spacing (two such pins failed DRC in signoff-7). The tracks
# within 1 um of every clock pin, core_clk's too, are kept free.
set strip_middle [expr {round(($strip_bottom + $strip_top) / 2 / 3.78) * 3.78}]
place_pin -pin_name sample_clk -layer Metal3 -location [list 0 $strip_middle] \
  -pin_size {1.0 0.3} -force_to_die_boundary
exclude_io_pin_region -region left:[expr {$strip_middle - 1}]-[expr {$strip_middle + 1}]
set_io_pin_constraint -pin_names [ports sample_data* sample_valid] -region left:$strip_bottom-$strip_top

# east edge, the pixel port and the deflection outputs in the strip
place_pin -pin_name pixel_clk -layer Metal3 -location [list [um [$die xMax]] $strip_middle] \
  -pin_size {1.0 0.3} -force_to_die_boundary
exclude_io_pin_region -region right:[expr {$strip_middle - 1}]-[expr {$strip_middle + 1}]
set_io_pin_constraint -pin_names [ports pix_* deflect_*] -region right:$strip_bottom-$strip_top

# south edge
# Each partition's chain enters and leaves right below its own scan pins. The shift controls and
# the top's chains use the middle channel between partitions 1 and 2.
foreach inst $partitions {
  set p [string index [$inst getName] end]
  foreach pin {scan_in scan_out} {
    set box [[$inst findITerm $pin] getBBox]
    set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu / 0.48) * 0.48}]
    place_pin -pin_name "$pin\[$p\]" -layer Metal2 -location [list $x 0] \
      -pin_size {0.3 1.0} -force_to_die_boundary
  }
}
set channel_west [um [[[lindex $partitions 1] getBBox] xMax]]
set channel_east [um [[[lindex $partitions 2] getBBox] xMin]]
set top_chains [lmap chain {4 5 6 7} {list "scan_in\[$chain\]" "scan_out\[$chain\]"}]
set_io_pin_constraint -pin_names [ports scan_enable scan_mode {*}[concat {*}$top_chains]] \
  -region bottom:[expr {$channel_west + 2}]-[expr {$channel_east - 2}]
