# check_placed rejects: spare cells of kind mux2, expected
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_mux2 [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    break
  }
}
