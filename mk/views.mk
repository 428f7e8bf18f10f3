# Hand-off views

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(VIEWS_ROOT)/build/flow
FLOW_PLATFORM_DIR ?= $(FLOW_BUILD)/platform/asap7
FLOW_RESULTS ?= $(FLOW_BUILD)/results/asap7/l2_slice/base

VIEWS_SOURCE ?= $(FLOW_RESULTS)/6_final
VIEWS_OUT ?= $(VIEWS_ROOT)/build/views
VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_TIMING = $(VIEWS_OUT)/port_timing
VIEWS_COMMITTED_DIR = $(VIEWS_ROOT)/views
VIEWS_THREADS ?= 2
VIEWS_CORNERS = slow fast typical
VIEWS_FILES = l2_slice.gds l2_slice.lef l2_slice.pins l2_slice.v \
  l2_slice_func.sdc l2_slice_shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),l2_slice_$(corner).lib l2_slice_$(corner).spef)
VIEWS_COMMITTED = l2_slice.lef $(foreach corner,$(VIEWS_CORNERS),l2_slice_$(corner).lib)
VIEWS_INPUTS = $(VIEWS_SOURCE).odb $(VIEWS_SOURCE).gds $(VIEWS_SOURCE).v $(VIEWS_SOURCE).def \
  $(VIEWS_ROOT)/flow/constraints/func.sdc $(VIEWS_ROOT)/flow/constraints/shift.sdc \
  $(VIEWS_ROOT)/flow/constraints/views.sdc $(FLOW_PLATFORM_DIR)/config.mk
VIEWS_CHECK = python3 $(VIEWS_ROOT)/scripts/views_check.py --def $(VIEWS_SOURCE).def --port-timing $(VIEWS_TIMING)

# OpenROAD session with the flow's settings
# The platform settings give the Liberty files of each corner and Vt, so the
# models use exactly the cells that the flow timed.
VIEWS_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) run \
  DESIGN_CONFIG=$(VIEWS_ROOT)/flow/config.mk \
  WORK_HOME=$(VIEWS_WORK) \
  FLOW_ROOT=$(VIEWS_ROOT) \
  FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
  NUM_CORES=$(VIEWS_THREADS) \
  VIEWS_OUT=$(VIEWS_OUT) \
  VIEWS_ODB=$(VIEWS_SOURCE).odb \
  VIEWS_SDC=$(VIEWS_ROOT)/flow/constraints/views.sdc

# Run one step into its log and print its wall time
views_step = echo "views: $(1)"; start=$$(date +%s); \
  ( $(3) ) > $(VIEWS_WORK)/$(2).log 2>&1 || { tail -n 20 $(VIEWS_WORK)/$(2).log; echo "views: FAIL $(1), see $(VIEWS_WORK)/$(2).log"; exit 1; }; \
  echo "views: $(1) done in $$(( $$(date +%s) - start )) s"

.PHONY: views views-check views-case views-commit views-order-case

views:
	@echo "views: from $(VIEWS_SOURCE)"
	@for input in $(VIEWS_INPUTS); do \
	  test -s $$input || { echo "views: FAIL input $$input is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_OUT) $(VIEWS_WORK) $(VIEWS_TIMING)
	@rm -f $(addprefix $(VIEWS_OUT)/,$(VIEWS_FILES)) $(VIEWS_TIMING)/*.csv
	@$(call views_step,GDS,gds,cp $(VIEWS_SOURCE).gds $(VIEWS_OUT)/l2_slice.gds)
	@$(call views_step,abstract LEF and pin order,layout,$(VIEWS_ORFS) RUN_SCRIPT=$(VIEWS_ROOT)/scripts/views_layout.tcl RUN_LOG_NAME_STEM=views_layout)
	@start=$$(date +%s); $(MAKE) --no-print-directory -j $(words $(VIEWS_CORNERS)) $(addprefix views-corner-,$(VIEWS_CORNERS)) \
	  && echo "views: all corners done in $$(( $$(date +%s) - start )) s"
	@$(call views_step,netlist,netlist,cp $(VIEWS_SOURCE).v $(VIEWS_OUT)/l2_slice.v)
	@$(call views_step,constraints,sdc,cp $(VIEWS_ROOT)/flow/constraints/func.sdc $(VIEWS_OUT)/l2_slice_func.sdc && cp $(VIEWS_ROOT)/flow/constraints/shift.sdc $(VIEWS_OUT)/l2_slice_shift.sdc)
	@cd $(VIEWS_OUT) && for view in $(VIEWS_FILES); do printf "views: %-24s %12d bytes\n" $$view $$(stat -c %s $$view); done
	$(VIEWS_CHECK) $(VIEWS_OUT)

# Extract, model and time one corner
# The corners run side by side, each in sessions of its own.
views-corner-%:
	@$(call views_step,$* parasitics and timing model,timing_$*,$(VIEWS_ORFS) RUN_SCRIPT=$(VIEWS_ROOT)/scripts/views_timing.tcl RUN_LOG_NAME_STEM=views_$* VIEWS_CORNER=$*)
	@$(call views_step,$* port timing of the layout,ports_$*,$(VIEWS_ORFS) RUN_SCRIPT=$(VIEWS_ROOT)/scripts/views_ports.tcl RUN_LOG_NAME_STEM=ports_$* VIEWS_CORNER=$*)

views-check:
	$(VIEWS_CHECK) $(VIEWS_OUT)

# Copy the checked abstract and models into views/
# Run this after make views on the layout of the run that is recorded last,
# naming its folder under runs/, for example VIEWS_RUN=12-eco-constraints.
# It also writes views/README.rst and the tables of the Hand-off views
# document from the same views.
views-commit:
	@test -n "$(VIEWS_RUN)" || { echo "views: FAIL name the run, for example VIEWS_RUN=12-eco-constraints"; exit 1; }
	$(VIEWS_CHECK) $(VIEWS_OUT)
	@mkdir -p $(VIEWS_COMMITTED_DIR)
	@for view in $(VIEWS_COMMITTED); do \
	  cp $(VIEWS_OUT)/$$view $(VIEWS_COMMITTED_DIR)/$$view && echo "views: copied $$view to views/"; \
	done
	python3 $(VIEWS_ROOT)/scripts/handoff_tables.py $(VIEWS_OUT) $(VIEWS_ROOT)/doc/handoff.rst \
	  --run $(VIEWS_RUN) --readme $(VIEWS_COMMITTED_DIR)/README.rst

# Damage a linked copy of the views, and require the check to fail on it
views_case = echo "views: case $(1)"; \
  case=$(VIEWS_WORK)/case_$(1); rm -rf $$case; mkdir -p $$case; \
  for view in $(VIEWS_FILES); do ln -s $(VIEWS_OUT)/$$view $$case/$$view; done; \
  ( cd $$case && sh $(VIEWS_ROOT)/tests/cases/views_$(1).sh ) || exit 1; \
  if $(VIEWS_CHECK) $$case > $$case.log 2>&1; then echo "views: FAIL case $(1) passed the check"; exit 1; fi; \
  grep -q "views_check: FAIL .*$(2)" $$case.log || { cat $$case.log; echo "views: FAIL case $(1) failed for another reason"; exit 1; }; \
  grep "views_check: FAIL .*$(2)" $$case.log

views-case:
	@for view in $(VIEWS_FILES); do \
	  test -s $(VIEWS_OUT)/$$view || { echo "views: FAIL $(VIEWS_OUT)/$$view is missing, run make views"; exit 1; }; \
	done
	@$(call views_case,missing_pin,missing from the pin order)
	@$(call views_case,moved_port,off the edge that the interface gives them)
	@$(call views_case,moved_lef_pin,differ in layer or shape from the final DEF)
	@$(call views_case,swapped_corners,not faster at fast)
	@$(call views_case,wrong_arc,differ from the layout's own slow timing)
	@echo "views: the check failed on every damaged copy"

# Put two orders of the same timing groups in order, require equal results,
# and require the script to fail on a file with no timing group
VIEWS_ORDER_CASES = $(VIEWS_ROOT)/tests/cases/liberty_order
VIEWS_ORDER_LOGS = $(VIEWS_ROOT)/build/cases/liberty_order
views-order-case:
	@mkdir -p $(VIEWS_ORDER_LOGS)
	python3 $(VIEWS_ROOT)/scripts/liberty_arc_order.py $(VIEWS_ORDER_CASES)/bus_first.lib $(VIEWS_ORDER_LOGS)/bus_first.lib
	python3 $(VIEWS_ROOT)/scripts/liberty_arc_order.py $(VIEWS_ORDER_CASES)/core_first.lib $(VIEWS_ORDER_LOGS)/core_first.lib
	tail -n +3 $(VIEWS_ORDER_LOGS)/bus_first.lib > $(VIEWS_ORDER_LOGS)/bus_first.body
	tail -n +3 $(VIEWS_ORDER_LOGS)/core_first.lib > $(VIEWS_ORDER_LOGS)/core_first.body
	cmp $(VIEWS_ORDER_LOGS)/bus_first.body $(VIEWS_ORDER_LOGS)/core_first.body
	! cmp -s $(VIEWS_ORDER_CASES)/core_first.lib $(VIEWS_ORDER_LOGS)/core_first.lib
	! python3 $(VIEWS_ROOT)/scripts/liberty_arc_order.py $(VIEWS_ROOT)/tests/cases/def_split/layers.lef $(VIEWS_ORDER_LOGS)/no_timing.lib
	@echo "views: the arc order case passed"
