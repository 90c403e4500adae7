# Every kind once in each group, combinational cells and their ties dont_touch, flops and clock
# gates free of it, supplies joined, every input on a tie cell and every output open.
set block [ord::get_db_block]
set spare_problems {}
if {![info exists ::env(SPARE_GROUPS)]} {
  lappend spare_problems "SPARE_GROUPS, the expected number of spare groups, is not set"
} else {
  set spare_kinds {tie_logic inv nand2 nor2 buf tie_mux and_or mux2 tie_clock scan_flop clock_gate}
  set spare_count [dict create]
  foreach kind $spare_kinds {
    dict set spare_count $kind 0
  }
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    if {![regexp {^spare_r\d+_c\d+_(.+)$} [$inst getName] -> kind] || ![dict exists $spare_count $kind]} {
      lappend spare_problems "spare [$inst getName] is of no known kind"
      continue
    }
    dict incr spare_count $kind
    set frozen [expr {$kind ni {tie_clock scan_flop clock_gate}}]
    if {[$inst isDoNotTouch] != $frozen} {
      lappend spare_problems "spare [$inst getName] has dont_touch [$inst isDoNotTouch], expected $frozen"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        if {[$iterm getNet] eq "NULL"} {
          lappend spare_problems "spare [$inst getName] supply pin [[$iterm getMTerm] getName] is not connected"
        }
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && [string match tie_* $kind]} {
        if {$net eq "NULL" || [$net isDoNotTouch] != $frozen} {
          lappend spare_problems "spare tie [$inst getName] drives no net with dont_touch $frozen"
        }
      } elseif {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          lappend spare_problems "spare [$inst getName] output [[$iterm getMTerm] getName] is connected to [$net getName]"
        }
      } else {
        set driver {}
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [[$other getInst] getMaster]
            }
          }
        }
        if {$driver eq {} || [$driver getName] ne "sg13g2_tielo"} {
          lappend spare_problems "spare [$inst getName] input [[$iterm getMTerm] getName] is not tied low"
        }
      }
    }
  }
  dict for {kind count} $spare_count {
    puts "spare $kind: $count"
    if {$count != $::env(SPARE_GROUPS)} {
      lappend spare_problems "$count spare cells of kind $kind, expected $::env(SPARE_GROUPS)"
    }
  }
}
