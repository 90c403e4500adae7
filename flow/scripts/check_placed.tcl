set problems {}
proc problem {text} {
  global problems
  lappend problems $text
  puts "PLACED-CHECK: $text"
}

# design at every corner of the flow
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# a test case may break the loaded design before it is checked
if {[info exists ::env(CHECK_BREAK)]} {
  source $::env(CHECK_BREAK)
}

# constraints as sign-off reads them
# The flow's own switch is dropped, so scan_enable is held as in the mode. Every warning while the
# SDC is read (an object that matches nothing, above all) counts as an error.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
sta::redirect_string_begin
set failed [catch {read_sdc $::env(CHECK_SDC)} message]
set text [sta::redirect_string_end]
puts $text
if {$failed} {
  problem "reading $::env(CHECK_SDC) failed: $message"
}
foreach line [split $text "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    problem "$::env(CHECK_SDC): $line"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints, unclocked registers, loops
# A warning whose every listed pin belongs to a spare cell stands, since spares are tied off and
# have no clock.
sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
set warnings {}
foreach line [split [string trim $text] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[string match { *} $line] && [llength $warnings]} {
    lset warnings end 1 [concat [lindex $warnings end 1] [list [string trim $line]]]
  } else {
    lappend warnings [list $line {}]
  }
}
set spare_warnings 0
foreach warning $warnings {
  lassign $warning head pins
  if {[llength $pins] && [llength [lsearch -all -inline -not -regexp $pins {^spare_}]] == 0} {
    incr spare_warnings [llength $pins]
    continue
  }
  problem "check_setup: $head"
  foreach pin $pins {
    problem "check_setup:   $pin"
  }
}
puts "check_setup: $spare_warnings pins of spare cells listed and accepted"

# spare cells
source [file join [file dirname [info script]] check_spares.tcl]
foreach text $spare_problems {
  problem $text
}

# legal placement and macros
if {[catch {check_placement -verbose} message]} {
  problem "check_placement: $message"
}
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    problem "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    problem "macro [$inst getName] lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    problem "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set area [$other getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      problem "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        problem "supply pin [$inst getName]/[[$pin getMTerm] getName] is not connected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    problem "check_power_grid -net $net: $message"
  }
}

report_worst_slack -max
report_worst_slack -min
if {[llength $problems]} {
  puts "PLACED-CHECK: [llength $problems] problems in $::env(CHECK_ODB) with $::env(CHECK_SDC)"
  exit 1
}
puts "placed check passed with $::env(CHECK_SDC)"
