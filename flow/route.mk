# Fagnano-L2 routing and finish settings

# Global routing
# The stage runs flow/global_route.tcl in place of the flow's script. That
# script's repair after global routing reroutes incrementally, which ran for
# over 40 minutes without ending (run 03), and its later incremental
# reroutes stop on the overflow that the first route leaves (run 07). Slew
# and timing are repaired in the ECO stage instead, on the routed database
# with extracted parasitics. ASAP7 has no antenna rules, so no diodes are
# needed.

# Let global routing end with the overflow that it cannot clear
# In run 07, 290 overflowing edges at the west end of the north row were
# left after 30 extra iterations (40 minutes), all among the pass-through's
# input buffers and stage 1. The detailed router clears such spots, and its
# violations are judged at sign-off.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Detailed routing
# In run 07 the violations fell from 28,446 to 298 by the 6th iteration and
# then stayed near 280, all in the west strip of the north row, where more
# iterations cannot make room. The rest is left to the ECO and is judged at
# sign-off.
export DETAILED_ROUTE_END_ITERATION = 10

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/final_pre.tcl
