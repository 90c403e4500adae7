set block [ord::get_db_block]

# follows buffers and inverters from a net to every net they drive
proc buffered_nets {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets]} {
    set current [lindex $nets $index]
    incr index
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {![regexp {_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# scan flops
# The chain must not end on a reset synchronizer's stages, whose reset comes straight from rst_n.
set reset_nets [buffered_nets [[$block findBTerm rst_n] getNet]]
set flops {}
set synchronizer {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] in $reset_nets} {
    lappend synchronizer $inst
  } else {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  utl::error FLW 931 "no scan flop outside the reset synchronizer"
}

# order by location
# Upright strips of about 50 um, walked up and down in turn from west to east.
set xs {}
foreach inst [concat $flops $synchronizer] {
  lappend xs [lindex [$inst getLocation] 0]
}
set west [tcl::mathfunc::min {*}$xs]
set strip [expr {max(1, int(50.0 * [$block getDbUnitsPerMicron]))}]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set column [expr {($x - $west) / $strip}]
  set height [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list $column $height $inst]
}
set ordered {}
foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
  lappend ordered [lindex $item 2]
}
set ordered [concat $synchronizer $ordered]

# port buffer on scan_in
# The flow buffered the ports before the chain existed, so scan_in gets its buffer here.
set port [$block findBTerm scan_in]
set pin_box [$port getBBox]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_in_buffer]
$buffer setLocation [$pin_box xMin] [$pin_box yMin]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect [$port getNet]
set previous [odb::dbNet_create $block scan_in_buffered]
[$buffer findITerm X] connect $previous

# stitch scan_in -> flops -> scan_out
foreach inst $ordered {
  [$inst findITerm SCD] connect $previous
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]"]
    $output connect $net
  }
  set previous [$output getNet]
}

# scan_out is tied low in the RTL: cut the tie and drive the port's buffer chain from the last flop
set load [[$block findBTerm scan_out] getNet]
set sink [$block findBTerm scan_out]
while 1 {
  set driver {}
  foreach pin [$load getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq {}} {
    utl::error FLW 932 "scan_out has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {_tie(lo|hi)$} $master]} {
    break
  }
  if {![regexp {_buf_\d+$} $master]} {
    utl::error FLW 933 "scan_out is driven by $master [$inst getName], not by a tie cell"
  }
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      set sink $pin
      set load [$pin getNet]
    }
  }
}
set tie [$driver getInst]
$sink disconnect
$sink connect $previous
if {[llength [$load getITerms]] + [llength [$load getBTerms]] <= 1} {
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $load
}
utl::info FLW 934 "scan chain of [llength $ordered] flops, [llength $synchronizer] synchronizer stages first"

# supplies of the new buffer
global_connect
