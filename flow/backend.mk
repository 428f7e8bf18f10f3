# Fagnano-L2 back-end settings

# Clock tree
# Timing repair runs in the post-tree hook, after the SDC is read again
# against the built tree.
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/cts_post.tcl
export FLOW_SDC = $(FLOW_ROOT)/flow/constraints/func.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1

# Routing and finish
include $(FLOW_ROOT)/flow/route.mk
