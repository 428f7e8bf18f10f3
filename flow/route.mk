# Fagnano-L2 routing and finish settings

# Global routing
# The flow's repair after global routing reroutes incrementally, which ran
# for over 40 minutes without ending (run 03). Slew and timing are repaired
# instead in the ECO stage, on the routed database with extracted
# parasitics.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/grt_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/final_pre.tcl
