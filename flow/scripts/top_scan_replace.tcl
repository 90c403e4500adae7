# scan flops
# scan_replace crashes once the power grid is built, so every flop is swapped here. The chains are
# stitched by location after the first global placement.
set before [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_dfrbp*"]]
scan_replace
set left [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_dfrbp*"]]
if {$left > 0} {
  utl::error FLW 910 "$left of $before flops have no scan twin"
}

# shift enable
set block [ord::get_db_block]
set enable [[$block findBTerm scan_enable] getNet]
set count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  [$inst findITerm SCE] connect $enable
  incr count
}
utl::info FLW 911 "$count scan flops on scan_enable"
