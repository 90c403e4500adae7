# weight SRAM clocks
# Each SRAM clock pin joins the leaf net of the flop nearest to the SRAM among those that take
# its read data, so the SRAM and its capture share one leaf buffer.
set block [ord::get_db_block]
foreach item $::sram_clock_pins {
  lassign $item inst name root
  set sram_box [$inst getBBox]
  set best {}
  set best_distance {}
  set front {}
  foreach dout [$inst getITerms] {
    if {[string match "[string index $name 0]_DOUT*" [[$dout getMTerm] getName]] && [$dout getNet] ne "NULL"} {
      lappend front [$dout getNet]
    }
  }

  # capturing flops, through at most six levels of logic
  set seen [dict create]
  for {set level 0} {$level < 6 && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        if {$cell eq $inst || [dict exists $seen [$cell getName]]} {
          continue
        }
        dict set seen [$cell getName] 1
        set clock [$cell findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
          set location [$cell getLocation]
          set distance [expr {abs([lindex $location 0] - ([$sram_box xMin] + [$sram_box xMax]) / 2) + abs([lindex $location 1] - [$sram_box yMin])}]
          if {$best eq {} || $distance < $best_distance} {
            set best $clock
            set best_distance $distance
          }
          continue
        }
        foreach pin [$cell getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set front $next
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

# scan enable
# At the top, scan_enable fans out to 8,000 flops across the whole strip, and timing it at the
# functional period made repair chase it for hours. It only switches at the 25 MHz shift clock,
# so from the tree on it is held at 0 as in functional sign-off, and shift mode is judged by the
# shift constraints.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
source [file join [file dirname [info script]] post_cts.tcl]
