# Macro, pin and chain faults

set block [ord::get_db_block]

# Turn one data macro back to R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "R180"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    break
  }
}

# Move a request pin to the north edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm req_valid] getBPins] 0]
$bpin setPlacementStatus PLACED
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 20000 [expr {[$die yMax] - 192}] 20024 [$die yMax]

# Open the scan input of one flip-flop
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && [incr count] == 500} {
    [$inst findITerm SI] disconnect
  }
}
