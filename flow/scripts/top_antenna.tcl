source [file join [file dirname [info script]] top_channels.tcl]
# The flow reads FASTROUTE_TCL at the floorplan only, and global routing keeps what was set there.
source [file join [file dirname [info script]] top_route_layers.tcl]

# antenna diodes at the partition edges
# The diodes came in when the partition's abstract carried no antenna figures, so that the router
# could not see how much gate the partition's inputs carry or how long the wires from its outputs
# run. The abstract now carries them (abstract_antenna.py), and the diodes stay as a margin: every
# partition input gets a diode beside its pin, and every top gate that a partition output drives
# gets one beside it.
source [file join [file dirname [info script]] top_legal.tcl]
set geometry [::top_legal_geometry]
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

set guarded {}
proc add_diode {net x y {pin {}}} {
  upvar 1 block block diode diode count count guarded guarded
  set inst [odb::dbInst_create $block $diode "partition_diode_$count"]
  if {$pin ne {}} {
    lappend guarded [list $inst $pin]
  }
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
      if {[$box yMax] < $top / 2} {
        # A pin on the south edge has no row beside it: the diode goes beside the top cell of the
        # net nearest to the pin, which the route reaches first. At the strip, as before, it drew
        # the scan controls up the channels (record top-4).
        set spot {}
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[[$cell getMaster] isBlock]} {
            continue
          }
          lassign [$cell getLocation] cx cy
          set distance [expr {abs($cx - [$box xMin]) + abs($cy - [$box yMin])}]
          if {$spot eq {} || $distance < [lindex $spot 2]} {
            set spot [list $cx $cy $distance]
          }
        }
        if {$spot eq {}} {
          set spot [::top_legal_spot $geometry [$box xMin] [expr {[$box yMin] - 4000}]]
        }
        add_diode $net [lindex $spot 0] [lindex $spot 1] $pin
      } else {
        add_diode $net [$box xMin] [expr {$top + 4000}] $pin
      }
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
source [file join [file dirname [info script]] sram_diodes.tcl]

global_connect
detailed_placement
check_placement -verbose

# repair after the diodes
# Each diode is a load: nets into several partitions went over the fanout limit of 8, up to 12
# (record top-4). Repair runs again with the placement's parasitics, with scan_mode's case
# analysis lifted as at placement, and its new cells go to legal spots before legalization.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
# A partition input's diode stays on the net that reaches the pin, should repair have split it.
set rejoined 0
foreach item $guarded {
  lassign $item inst pin
  set net [$pin getNet]
  set term [$inst findITerm A]
  if {[$term getNet] ne $net} {
    $term disconnect
    $term connect $net
    incr rejoined
  }
}
utl::info FLW 965 "$rejoined partition input diodes joined again to their pin's net"
::top_legal_moves $geometry
global_connect
detailed_placement
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
