# Fagnano-L2 routing and finish settings

# Global routing
# The stage runs flow/global_route.tcl in place of the flow's script, whose
# power recovery and incremental reroute stop on the overflow that the first
# route leaves (GRT-0116). ASAP7 has no antenna rules, so no diodes are
# needed.

# Let global routing end with the overflow that it cannot clear, so that
# the stage still writes a database whose congestion can be read
# Route the 10% most critical nets first, weighing layer resistance, to keep
# the worst paths' wire off M2 and M3
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -resistance_aware -critical_nets_percentage 10
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Detailed routing
# The route stage's wires serve only the ECO's extraction, so six
# iterations, which bring the violations close to their end, are enough
# there. The ECO routes the whole design again and gets 20 iterations.
export DETAILED_ROUTE_END_ITERATION = 6
export ECO_ROUTE_END_ITERATION = 20

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/final_pre.tcl
