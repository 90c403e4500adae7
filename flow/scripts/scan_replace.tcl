# scan flops
# Every flop takes its scan twin here, ahead of the power grid, because scan_replace fails on IHP
# once the grid is built. The chain itself is stitched by location after global placement.
set_dft_config -clock_mixing no_mix
scan_replace

# scan enable
set block [ord::get_db_block]
set enable [[$block findBTerm scan_enable] getNet]
set count 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL"} {
    continue
  }
  $pin connect $enable
  incr count
}
if {!$count} {
  utl::error FLW 921 "scan_replace left no scan flop"
}
utl::info FLW 922 "$count scan flops on scan_enable"
