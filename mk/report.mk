# Hold and delay cell reports

.PHONY: hold-classes hold-buffers

# Hold endpoints by path class and clock relation, one corner a session
# The fast session merges the slow session's rows into one table.
HOLD_ODB ?= $(FLOW_RESULTS)/5_2_drt.odb
HOLD_SPEF ?= $(FLOW_RESULTS)/5_3_eco_before.spef
HOLD_OUT ?= $(FLOW_BUILD)/hold
HOLD_MARGIN ?= 20
hold-classes:
	@test -f $(HOLD_ODB) || { echo "hold-classes: no database $(HOLD_ODB)"; exit 1; }
	$(foreach corner,slow fast,$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/hold_classes.tcl \
	  RUN_LOG_NAME_STEM=hold_classes_$(basename $(notdir $(HOLD_ODB)))_$(corner) HOLD_ODB=$(HOLD_ODB) \
	  HOLD_SPEF=$(HOLD_SPEF) HOLD_CORNER=$(corner) HOLD_OUT=$(HOLD_OUT) HOLD_MARGIN=$(HOLD_MARGIN) &&) true

# Hold buffer chains and clock delay buffers of a final netlist
HOLD_NETLIST ?= $(FLOW_RESULTS)/6_final.v
hold-buffers:
	python3 $(FLOW_ROOT)/scripts/hold_buffers.py $(HOLD_NETLIST) $(wildcard $(FLOW_PLATFORM_DIR)/lef/*.lef)

# Wire estimates against the extraction over the worst setup paths
# CORR_ODB, CORR_SDC, CORR_SPEF and CORR_SETTINGS name other inputs.
.PHONY: correlate-parasitics
correlate-parasitics:
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/correlate_parasitics.tcl RUN_LOG_NAME_STEM=correlate_parasitics
