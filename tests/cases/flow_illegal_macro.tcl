# Data macro moved onto its pair

set data_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend data_macros $inst
  }
}
lassign [[lindex $data_macros 1] getLocation] x y
[lindex $data_macros 0] setPlacementStatus PLACED
[lindex $data_macros 0] setLocation [expr {$x + 4000}] $y
