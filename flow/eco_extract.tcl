# Extract the routed database of an ECO round and tell whether it needs repair
#
# Writes 5_4_roundN.spef and 5_4_roundN.state, which holds "met" when setup
# and hold are met with the extraction and no pin breaks its slew or
# capacitance limit, and "repair" otherwise (see flow/eco_rounds.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_round.odb 5_1_grt.sdc
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]
set round $::env(ECO_ROUND)
file delete -force $::env(RESULTS_DIR)/5_4_round${round}.state
read_extracted 5_4_round${round}
read_constraints
report_state "eco round $round: extracted"
set met [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && [rule_misses] == 0}]
set state [expr {$met ? "met" : "repair"}]
set out [open $::env(RESULTS_DIR)/5_4_round${round}.state w]
puts $out $state
close $out
puts "eco round $round: $state"
eco_clock_spread {core_clk bus_clk}
