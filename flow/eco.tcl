# Routed database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_common.tcl]
read_extracted 5_3_eco_before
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
# The bands keep each clock's registers within 20 ps of their mean, the
# specification's 40 ps of global skew, which also leaves 35 ps of the
# port registers' window (5% of 1,111 and 1,000 ps) for what routing the
# changed clock nets again moves. Up to run 19 the bands were 40 and 35
# ps, for the port window alone. On run 18's trial G, routed and
# extracted, with the southern half's 20 ps from the global route's copy
# of the root taken off (flow/grt_clock.tcl), 38 of 906 core_clk leaves
# lay outside 20 ps and 86 had a mean below -10 ps.
source [file join [file dirname [info script]] eco_clock.tcl]
set clock_edits [eco_balance_clocks {core_clk 20 bus_clk 20}]

# Estimate every net from placement, then read the extraction over it
# A net that the clock edits or the repair add or change is then timed
# from its placement estimate, and every other net from its extraction.
# Without an estimate the resizer times the nets that it touches without
# wires (EST-0027): run 12's ECO read -36.0 ps of setup in its own view and
# -142.4 ps once the result was routed and extracted. Estimates from the
# incremental global route can't serve, because the guides that the
# detailed router leaves in the database do not join every pin (RSZ-0074 on
# run 12's routed database). The estimate comes after the clock edits, since
# the resizer stops on edits made after it (EST-0104).
source [file join [file dirname [info script]] wire_rc.tcl]
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/5_3_eco_before.spef
read_constraints

# Repair only when something fails
set hold_margin 20e-12
if {$clock_edits == 0 && $setup_slack >= 0 && $hold_slack >= $hold_margin && $misses == 0} {
  puts "eco: nothing to repair"
  file copy -force $::env(RESULTS_DIR)/5_2_drt.odb $::env(RESULTS_DIR)/5_3_eco.odb
  exit
}

# Repair design rules, then setup and hold
# The session must bar the flow's don't-use cells itself: without it, run
# 08's ECO put 47 HB1xp67 as wire repeaters and 654 HB4xp67 as hold
# buffers, and two HB1xp67 in series on a fill-slot gate enable took 450 ps
# and left setup at -394 ps after the reroute.
set_dont_use $::env(DONT_USE_CELLS)

# Slew is repaired with 20% to spare. The repair sizes a net's buffers
# from a Steiner estimate of its wire, which reads well under what the
# routed net has across the central channel: on run 15's routed database,
# without a margin, it left 26 of 130 pins over 320 ps in its own view, 12
# of them on one way-mux select net, and 44 pins were over after the
# reroute; with 20% it left 7, all on one clock net, for 244 buffers.
set ::env(SLEW_MARGIN) 20
if {$misses > 0} {
  repair_design_helper
}

# Repair with margins sized from run 13
# Its own view after repair read -8.7 ps of setup and +5.0 ps of hold, and
# the routed result -70.9 and -13.7 ps: the route took 62 ps of setup and
# 19 ps of hold. Buffer removal stays off, because it merges two nets'
# global routes, and the routes that the incremental global route reads
# back from the routed database do not join every pin (GRT-0703 on run 12's
# database).
repair_timing_helper -skip_buffer_removal -setup_margin 60 -hold_margin 20
report_state "eco: repaired"

# Legalize the new and resized cells
set kept [legalize_changed $block $masters]
set added [expr {[llength [$block getInsts]] - $cells_before}]
set resized [expr {[dict size $masters] - $kept}]
puts "eco: $added more cells, $resized resized or removed, $kept kept in place"

global_connect

# Route again along the kept guides
# The incremental global route gives new guides only to the nets that the
# edits changed: after a design repair on run 09's routed database, 4 of
# 58,913 nets got a new guide and 2 new nets one. With a fresh global
# route of the whole design instead, run 09's setup went from -36.7 ps in
# the ECO's own view to -182.2 ps after the route. All signal wires are
# taken off, and the detailed router follows the guides. Taking off only
# the wires of the 7,469 nets that the edits changed was tried on run 10's
# inputs: the router's first iteration, which leaves the other wires in
# place, ended with 2,561,662 violations; the router then reported pins
# that no route reached and stopped with a segmentation fault after a
# connectivity error on pt_in[93].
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
# extract_parasitics drops the router's patches: run 08's database, written
# after it, lost them, and sign-off's checker found 19,877 M2 minimum-area
# markers where the router had left none.
orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb

# Time the result
read_extracted 5_3_eco_after
read_constraints
report_state "eco: after"
eco_clock_spread {core_clk bus_clk}
