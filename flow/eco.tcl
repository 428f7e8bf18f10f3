# Routed database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 3_place.sdc
set block [ord::get_db_block]

# Time the routed database on its extraction
source [file join [file dirname [info script]] eco_common.tcl]
read_spef $::env(RESULTS_DIR)/5_3_eco_before.spef
read_constraints
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set misses [rule_misses]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" \
  [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $misses]

set masters [placed_masters $block]
set cells_before [llength [$block getInsts]]

# Start an incremental global route from the route stage's guides
global_route -start_incremental

# Balance the clock leaves
# The 20 ps bands keep each clock's registers within the specification's
# 40 ps of global skew, which also leaves 35 ps of the port registers'
# window (5% of 1,111 and 1,000 ps) for what the reroute of the changed
# clock nets moves.
source [file join [file dirname [info script]] eco_clock.tcl]
set clock_edits [eco_balance_clocks {core_clk 20 bus_clk 20}]

# Estimate every net from placement, then read the extraction over it
# Nets that the edits add or change are then timed from their estimate and
# every other net from its extraction, because the resizer otherwise times
# them without wires (EST-0027). Global-route estimates fail on the
# router's guides (RSZ-0074), and an estimate made before the clock edits
# stops the resizer (EST-0104).
source [file join [file dirname [info script]] wire_rc.tcl]
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/5_3_eco_before.spef
read_constraints

# Repair only when something fails
set hold_margin 5e-12
if {$clock_edits == 0 && $setup_slack >= 0 && $hold_slack >= $hold_margin && $misses == 0} {
  puts "eco: nothing to repair"
  file copy -force $::env(RESULTS_DIR)/5_2_drt.odb $::env(RESULTS_DIR)/5_3_eco.odb
  exit
}

# Repair design rules, then setup and hold
# The session must bar the flow's don't-use cells itself, or the repair
# uses HB1xp67 and HB4xp67 cells.
set_dont_use $::env(DONT_USE_CELLS)

# Repair slew with 20% to spare
# The repair sizes a net's buffers from a Steiner estimate of its wire,
# which reads well under what the routed net has across the central channel.
set ::env(SLEW_MARGIN) 20
if {$misses > 0} {
  repair_design_helper
}

# Repair setup and hold with margins for the reroute
# The margins cover the difference between this view and the extracted
# result of the reroute, a few ps of hold and of setup with the changed
# nets estimated from placement, and the repair rounds take what is left.
# Buffer removal stays off, because it merges two nets' global routes and
# the routes read back from the routed database do not join every pin
# (GRT-0703).
repair_timing_helper -skip_buffer_removal -setup_margin 15 -hold_margin 5
report_state "eco: repaired"

# Legalize the new and resized cells
set kept [legalize_changed $block $masters]
set added [expr {[llength [$block getInsts]] - $cells_before}]
set resized [expr {[dict size $masters] - $kept}]
puts "eco: $added more cells, $resized resized or removed, $kept kept in place"

global_connect

# Route again along the kept guides
# The incremental global route gives new guides only to the nets that the
# edits changed, which costs far less setup than a fresh global route. All
# signal wires are taken off, because the router fails when it has to keep
# the unchanged nets' wires round hundreds of changed ones (DRT-1231, a
# scan-enable pin left with no access point).
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of $cleared nets taken off, guides kept"
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1

# Save the routes before extraction
# extract_parasitics drops the router's patches, and a database written
# after it fails the M2 minimum-area check.
orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
puts "eco: written, timed by the first round's extraction"
