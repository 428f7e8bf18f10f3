# ECO extraction

# Load the detailed route for round 0, or the last round's database
# The extraction runs in a session of its own, because the extractor drops
# the router's patches from the database in memory and a later detailed
# route then meets the kept wires' violations.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
if {$round == 0} {
  load_design 5_2_drt.odb 5_1_grt.sdc
  set name 5_3_eco_before
} else {
  load_design 5_4_eco_round.odb 5_1_grt.sdc
  set name 5_4_round${round}
}
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]
file delete -force $::env(RESULTS_DIR)/${name}.state

# Extract and time the database
read_extracted $name
read_constraints
report_state "eco round $round: extracted"

# Write the state
# The state reads "met" when setup and hold are met on the extraction and no
# pin breaks its slew or capacitance limit, and "repair" otherwise.
set met [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && [rule_misses] == 0}]
set state [expr {$met ? "met" : "repair"}]
set out [open $::env(RESULTS_DIR)/${name}.state w]
puts $out $state
close $out
puts "eco round $round: $state"
eco_clock_spread {core_clk bus_clk}
