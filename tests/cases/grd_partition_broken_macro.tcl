# check_placed rejects: overlap
set srams [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
set moved [$block findInst [lindex $srams 1]]
set target [[$block findInst [lindex $srams 0]] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$target xMin] + 1000}] [$target yMin]
$moved setPlacementStatus FIRM
