# ECO round state

# Time a round's database on its extraction
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
load_design 5_4_eco_round.odb 3_place.sdc
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]
file delete -force $::env(RESULTS_DIR)/5_4_round${round}.state
read_spef $::env(RESULTS_DIR)/5_4_round${round}.spef
read_constraints
report_state "eco round $round: extracted"

# Write the round's state
# The state reads "met" when setup and hold are met on the extraction and no
# pin breaks its slew or capacitance limit, and "repair" otherwise.
set met [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && [rule_misses] == 0}]
set state [expr {$met ? "met" : "repair"}]
set out [open $::env(RESULTS_DIR)/5_4_round${round}.state w]
puts $out $state
close $out
puts "eco round $round: $state"
eco_clock_spread {core_clk bus_clk}
