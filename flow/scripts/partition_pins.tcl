set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# the east column, clear of the SRAMs and their halo
set sram_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
  }
}
set span_start [expr {($sram_east + 20 * $dbu) / double($dbu)}]
set span_end [expr {([$core xMax] - 10 * $dbu) / double($dbu)}]

# ports of a bus, least significant bit first
proc bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {![llength $names]} {
    utl::error FLW 911 "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Pins are spread evenly over the span on Metal4 tracks (0.48 um from the die origin).
proc spread {names edge layer start end} {
  upvar 1 die die dbu dbu
  set count [llength $names]
  set step [expr {($end - $start) / max($count - 1, 1)}]
  if {$step < 1.0} {
    utl::error FLW 912 "$count pins do not fit between $start and $end um"
  }
  set y [expr {$edge eq "north" ? [$die yMax] / double($dbu) - 0.5 : [$die yMin] / double($dbu) + 0.5}]
  set index 0
  foreach name $names {
    set x [expr {round(($start + $index * $step) / 0.48) * 0.48}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.30 1.00} -force_to_die_boundary
    incr index
  }
}

# north edge, by interface
# A pattern skips the ports that an earlier one took (drain_pixel* after drain_pixel_valid).
set north {}
foreach pattern {acc_bank_en* acc_addr* acc_weight* acc_sample* core_clk rst_n
                 drain_valid drain_addr* drain_recip* drain_shift* drain_pixel_valid drain_pixel* part_ready part_saturated} {
  foreach name [bits $pattern] {
    if {$name ni $north} {
      lappend north $name
    }
  }
}
spread $north north Metal4 $span_start $span_end

# south edge, scan
set south {}
foreach pattern {scan_in scan_enable scan_mode scan_out} {
  lappend south {*}[bits $pattern]
}
spread $south south Metal4 [expr {$span_start + 100}] [expr {$span_start + 220}]

# every port must have a pin now
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 913 "port [$bterm getName] has no pin"
  }
}
