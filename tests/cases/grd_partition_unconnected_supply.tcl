# check_placed rejects: is not connected
set sram [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}] 0]
foreach pin [$sram getITerms] {
  if {[[$pin getMTerm] getSigType] eq "GROUND"} {
    $pin disconnect
    break
  }
}
