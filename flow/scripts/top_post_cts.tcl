# weight SRAM clocks
# Each SRAM clock pin joins the leaf net of the flop nearest to the SRAM among those that take
# its read data, so the SRAM and its capture share one leaf buffer.
set block [ord::get_db_block]
foreach item $::sram_clock_pins {
  lassign $item inst name root
  set sram_box [$inst getBBox]
  set best {}
  set best_distance {}
  foreach dout [$inst getITerms] {
    if {![string match "[string index $name 0]_DOUT*" [[$dout getMTerm] getName]] || [$dout getNet] eq "NULL"} {
      continue
    }
    foreach load [[$dout getNet] getITerms] {
      set flop [$load getInst]
      set clock [$flop findITerm CLK]
      if {$flop eq $inst || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      set location [$flop getLocation]
      set distance [expr {abs([lindex $location 0] - ([$sram_box xMin] + [$sram_box xMax]) / 2) + abs([lindex $location 1] - [$sram_box yMin])}]
      if {$best eq {} || $distance < $best_distance} {
        set best $clock
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    # port B only writes, so it shares port A's leaf
    set best [[$inst findITerm A_CLK] getNet]
    if {$best eq "NULL"} {
      utl::error FLW 971 "no leaf net for [$inst getName]/$name"
    }
    [$inst findITerm $name] connect $best
  } else {
    [$inst findITerm $name] connect [$best getNet]
  }
  utl::info FLW 972 "[$inst getName]/$name on [[[$inst findITerm $name] getNet] getName]"
}

source [file join [file dirname [info script]] post_cts.tcl]
