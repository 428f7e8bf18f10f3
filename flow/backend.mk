# Fagnano-L2 back-end settings

# Clock tree
# Timing repair runs in the post-tree hook, after the SDC is read again
# against the built tree.
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/cts_post.tcl
export FLOW_SDC = $(FLOW_ROOT)/flow/constraints/func.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Clock gates: the SLVT x4 flavour, split into copies that each clock at
# most 24 registers within 40 um (half perimeter), which a copy drives with
# no buffer (flow/cts_split.tcl and flow/cts_tree.tcl)
export CTS_GATE_MASTER = ICGx4_ASAP7_75t_SL
export CTS_GATE_SINKS = 24
export CTS_GATE_SPAN = 40
export CTS_DIRECT_SINKS = 24

# core_clk top tree (flow/cts_tree.tcl): a trunk buffer every 100 um from
# the pin to the root, and about 16 sinks to a leaf
export CTS_TRUNK_STEP = 100
export CTS_LEAF_SINKS = 16
export SKIP_CTS_REPAIR_TIMING = 1

# Routing and finish
include $(FLOW_ROOT)/flow/route.mk
