# Global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] grt_pre.tcl]
source [file join [file dirname [info script]] wire_rc.tcl]

# Route with the congestion that the router cannot clear
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Time the global routes
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "grt: before repair, setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Cells that the session may add, and their spacing
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Repair design rules on the global routes
# The clock tree stage repairs against placement's wire estimates, which
# miss the detours that the routes take. Slew and capacitance are repaired
# here, and the changed nets are routed again; the incremental route
# accepts what overflow is left, as the first route does.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt
check_placement -verbose

# Repair setup on the global routes with a margin
# The global-route estimate with the fitted wire RC reads about 71 ps too
# kind on the worst paths, so setup is repaired with 80 ps to spare, and
# hold is left to the ECO stage, where the estimate errs on the safe side.
# Buffer removal stays off, because it merges two nets' routes and breaks
# the incremental router's usage count (GRT-0228).
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -setup -setup_margin 80 -skip_buffer_removal
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt
check_placement -verbose

# Split the clock nets whose routes are slow
# The split runs in two passes with a limit of 25 ps of wire, each timed on
# the routes that the last one left. It comes after the repairs, since the
# resizer refuses to start on the parasitics that it leaves (EST-0104), even
# when they are estimated again and the copies are connected to the supply.
source [file join [file dirname [info script]] grt_clock.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]
estimate_parasitics -global_routing
eco_clock_spread {core_clk bus_clk}
for {set pass 0} {$pass < 2} {incr pass} {
  global_route -start_incremental
  set copies [grt_split_clock_nets 25.0]
  global_connect
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_$pass.rpt
  estimate_parasitics -global_routing
  if {$copies == 0} break
}
check_placement -verbose
eco_clock_spread {core_clk bus_clk}

# Report timing on the global routes
estimate_parasitics -global_routing
puts [format "grt: after design repair, setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_clock_latency -include_internal_latency

# Keep the guides for the detailed router
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
