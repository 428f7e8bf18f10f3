# Fagnano-L2 flow settings

# Design
export DESIGN_NAME = l2_slice
export DESIGN_NICKNAME = l2_slice
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_PLATFORM_DIR)
export VERILOG_FILES = $(FLOW_VERILOG_FILES)
export SDC_FILE = $(FLOW_ROOT)/flow/constraints/func.sdc

# Macros
FLOW_MACROS = fakeram_256x128 fakeram7_128x64 fakeregfile_64x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(FLOW_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FLOW_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The fakeregfile has no layout, and the GDS merge stops on it otherwise.
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# LVT comes first because the first Vt gives the flip-flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 0

# Leave adders to ABC, because the platform's FAx1 and HAxp5 chains are slow
# at the slow corner.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Floorplan
export FLOORPLAN_UTILIZATION = 0.50
export FLOORPLAN_ASPECT_RATIO = 1.6
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scan.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scan.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_ROOT)/flow/place_repair_pre.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_ROOT)/flow/place_repair.tcl
export TNS_END_PERCENT = 100
# Repair hold with 5 ps of margin only
# With 20 ps, a hold buffer chain goes on nearly every scan step and input
# port. The ECO stage repairs what extraction shows after routing.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# Clock tree, routing and finish
include $(FLOW_ROOT)/flow/backend.mk
