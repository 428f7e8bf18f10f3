# Global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] grt_pre.tcl]

# Route with the congestion that the router cannot clear
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Time the global routes
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "grt: before repair, setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Repair design rules on the global routes
# The clock tree stage repairs against placement's wire estimates, which
# miss the detours that the routes take. Slew and capacitance are repaired
# here, and the changed nets are routed again; the incremental route
# accepts what overflow is left, as the first route does. Setup and hold
# are left to the ECO stage, on extracted parasitics: repair_timing on the
# global routes stopped run 08 with GRT-0228 (an edge's usage read 65,535,
# a count gone below zero in the incremental router).
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt
check_placement -verbose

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
