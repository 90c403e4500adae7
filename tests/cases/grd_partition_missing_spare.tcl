# check_placed rejects: spare cells of kind mux2, expected
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_mux2 [$inst getName]]} {
    odb::dbInst_destroy $inst
    break
  }
}
