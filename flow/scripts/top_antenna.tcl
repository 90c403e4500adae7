source [file join [file dirname [info script]] top_channels.tcl]
# The flow reads FASTROUTE_TCL at the floorplan only, and global routing keeps what was set there.
source [file join [file dirname [info script]] top_route_layers.tcl]

# antenna diodes at the partition edges
# The partition's abstract has no antenna values, so the router cannot see how much gate the
# partition's inputs carry or how long the wires from its outputs run. Every partition input gets
# a diode beside its pin, and every top gate that a partition output drives gets one beside it.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode {net x y} {
  upvar 1 block block diode diode count count
  set inst [odb::dbInst_create $block $diode "partition_diode_$count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "grd_partition"} {
    continue
  }
  set top [[$inst getBBox] yMax]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$pin getMTerm] getName] eq "core_clk"} {
      continue
    }
    if {[$pin isInputSignal]} {
      set box [$pin getBBox]
      add_diode $net [$box xMin] [expr {$top + 4000}]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          set location [[$load getInst] getLocation]
          add_diode $net [lindex $location 0] [lindex $location 1]
        }
      }
    }
  }
}
utl::info FLW 960 "$count antenna diodes at the partition edges"

global_connect
detailed_placement
check_placement -verbose
