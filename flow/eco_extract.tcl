# ECO extraction

# Load the detailed route for round 0, or the last round's database
# The extraction runs in a session of its own, because the extractor drops
# the router's patches from the database in memory and a later detailed
# route then meets the kept wires' violations.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
if {$round == 0} {
  load_design 5_2_drt.odb 3_place.sdc
  set name 5_3_eco_before
} else {
  load_design 5_4_eco_round.odb 3_place.sdc
  set name 5_4_round${round}
}
source [file join [file dirname [info script]] eco_common.tcl]
file delete -force $::env(RESULTS_DIR)/${name}.spef
write_extracted $name
puts "eco round $round: extracted to ${name}.spef"
