# Supply pins taken off their nets

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    [$inst findITerm VDD] disconnect
  }
}
set cell [lindex [[ord::get_db_block] getInsts] 100]
[$cell findITerm VSS] disconnect
