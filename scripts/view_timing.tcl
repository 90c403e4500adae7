set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc fail {message} {
  puts "VIEW-TIMING FAIL: $message"
  exit 1
}

proc ns {value} {
  format %.4f $value
}

proc worst {paths what} {
  if {![llength $paths]} {
    fail "no path $what"
  }
  return [lindex $paths 0]
}

set role [require VIEW_TIMING_ROLE]
set result [open $out/arcs.txt w]
file delete $out/paths.txt

# partition pins in the top
# The worst setup and hold slack of the paths through a pin, and for an output the arrival at the
# first load in the top after the driver of the partition's clock pin, so that the figures of the
# hierarchical and the flat session count from the same two pins of the top.
foreach entry [require VIEW_TIMING_PARTITION_ARCS] {
  lassign $entry kind pin
  if {[get_pins -quiet $pin] eq ""} {
    fail "no pin $pin"
  }
  foreach side {max min} check {setup hold} {
    set path [worst [find_timing_paths -through [get_pins $pin] -path_delay $side -group_path_count 1 \
      -endpoint_path_count 1] "through $pin ($check)"]
    puts $result "$role $pin $check [ns [get_property $path slack]]"
    report_checks -through [get_pins $pin] -path_delay $side -fields {slew capacitance} -digits 3 >> $out/paths.txt
  }
  if {$kind ne "output"} continue
  set instance [lindex [split $pin /] 0]
  set loads {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"] {
    if {![string match $instance/* [get_full_name $load]] && ![string match *antenna* [get_property [$load instance] ref_name]]} {
      lappend loads [get_full_name $load]
    }
  }
  if {![llength $loads]} {
    fail "$pin has no load in the top"
  }
  set load [lindex [lsort $loads] 0]
  set buffer [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $instance/core_clk]] \
    -filter "direction == output"]
  if {[llength $buffer] != 1} {
    fail "$instance/core_clk has [llength $buffer] drivers"
  }
  set buffer [get_full_name $buffer]
  foreach side {max min} {
    set arrivals [lmap edge {rise fall} {get_property [get_pins $load] arrival_${side}_$edge}]
    set arrival [tcl::mathfunc::$side {*}$arrivals]
    set clock [get_property [get_pins $buffer] arrival_${side}_rise]
    puts $result "$role $pin clock_to_load_$side [ns [expr {$arrival - $clock}]] $buffer $load"

    # the view's own arc, at the load and clock slew of the top
    if {$role eq "hierarchical"} {
      set arrivals [lmap edge {rise fall} {get_property [get_pins $pin] arrival_${side}_$edge}]
      set arrival [tcl::mathfunc::$side {*}$arrivals]
      set clock [get_property [get_pins $instance/core_clk] arrival_${side}_rise]
      puts $result "$role $pin view_arc_$side [ns [expr {$arrival - $clock}]]"
    }
  }
}

# top ports
# The conditions of the top's views: ideal drivers, no source latency, and here no uncertainty and
# budgets of 0 against the port clock, so that a setup figure is the period less the slack, a hold
# figure the slack negated, and an output figure the arrival at the port.
set port_arcs [optional VIEW_TIMING_PORT_ARCS {}]
if {[llength $port_arcs]} {
  set_drive 0 [all_inputs]
  set_clock_latency -source 0 [all_clocks]
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
}
foreach entry $port_arcs {
  lassign $entry kind port clock
  if {[get_ports -quiet $port] eq "" || [get_clocks -quiet $clock] eq ""} {
    fail "no port $port or clock $clock"
  }
  set period [get_property [get_clocks $clock] period]
  if {$kind eq "input"} {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    foreach side {max min} check {setup hold} {
      set path [worst [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1] "from $port ($check)"]
      set first [get_property [lindex [get_property $path points] 0] arrival]
      set captured [get_property [get_property $path endpoint_clock] name]
      if {$captured ne $clock || $first != 0} {
        fail "the worst $check path from $port starts at $first ns and ends on $captured, not at 0 on $clock"
      }
      set slack [get_property $path slack]
      puts $result "$role $port $check [ns [expr {$check eq "setup" ? $period - $slack : -$slack}]]"
      report_checks -from [get_ports $port] -path_delay $side -fields {slew capacitance} -digits 3 >> $out/paths.txt
    }
  } else {
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
    foreach side {max min} {
      set path [worst [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1] "to $port ($side)"]
      set launched [get_property [get_property $path startpoint_clock] name]
      if {$launched ne $clock} {
        fail "the worst path to $port starts on $launched, not $clock"
      }
      puts $result "$role $port clock_to_output_$side [ns [get_property [lindex [get_property $path points] end] arrival]]"
      report_checks -to [get_ports $port] -path_delay $side -fields {slew capacitance} -digits 3 >> $out/paths.txt
    }
  }
}
close $result
puts "VIEW-TIMING PASS: $role [require FLAT_CORNER]"
