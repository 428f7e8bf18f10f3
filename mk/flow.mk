# Flow to GDS

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_PLATFORM_DIR := $(FLOW_BUILD)/platform/asap7
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/l2_slice/base
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/l2_slice/base

# Sources
FLOW_VERILOG_FILES ?= $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json 2>/dev/null))

# DFFHQx4 has no scan twin. Keep it on the command line because the
# platform overwrites DONT_USE_CELLS in its own settings.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) \
  FLOW_ROOT=$(FLOW_ROOT) \
  FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
  FLOW_VERILOG_FILES="$(FLOW_VERILOG_FILES)" \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Stage inputs
FLOW_PLATFORM_INPUTS = $(FLOW_ROOT)/flow/setup_platform.sh
FLOW_SYNTH_INPUTS = $(FLOW_VERILOG_FILES) $(FLOW_ROOT)/flow/constraints/func.sdc $(FLOW_ROOT)/flow/config.mk $(FLOW_PLATFORM_DIR)/manifest.md5
FLOW_FLOORPLAN_INPUTS = $(FLOW_ROOT)/flow/floorplan.tcl $(FLOW_ROOT)/flow/pdn.tcl $(FLOW_ROOT)/flow/scan.tcl
FLOW_PLACE_INPUTS = $(FLOW_ROOT)/flow/scan.tcl $(FLOW_ROOT)/flow/place_repair_pre.tcl $(FLOW_ROOT)/flow/place_repair.tcl
FLOW_CTS_INPUTS = $(FLOW_ROOT)/flow/backend.mk $(FLOW_ROOT)/flow/cts_pre.tcl $(FLOW_ROOT)/flow/cts_split.tcl $(FLOW_ROOT)/flow/cts_tree.tcl $(FLOW_ROOT)/flow/cts_post.tcl $(FLOW_ROOT)/flow/scan_restitch.tcl
FLOW_GRT_INPUTS = $(FLOW_ROOT)/flow/route.mk $(FLOW_ROOT)/flow/grt_pre.tcl $(FLOW_ROOT)/flow/wire_rc.tcl $(FLOW_ROOT)/flow/global_route.tcl $(FLOW_ROOT)/flow/grt_clock.tcl
FLOW_ECO_INPUTS = $(FLOW_ROOT)/flow/eco_extract.tcl $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/eco_common.tcl $(FLOW_ROOT)/flow/eco_clock.tcl $(FLOW_ROOT)/flow/wire_rc.tcl
FLOW_ROUNDS_INPUTS = $(FLOW_ROOT)/mk/flow.mk $(FLOW_ROOT)/flow/eco_rounds.tcl $(FLOW_ROOT)/flow/eco_extract.tcl $(FLOW_ROOT)/flow/eco_state.tcl $(FLOW_ROOT)/flow/eco_common.tcl $(FLOW_ROOT)/flow/eco_clock.tcl $(FLOW_ROOT)/flow/wire_rc.tcl
FLOW_FINISH_INPUTS = $(FLOW_ROOT)/flow/final_pre.tcl
FLOW_GDS_INPUTS = $(FLOW_ROOT)/scripts/def_split_wire_ends.py

# Write a stage's content stamp, touching it only when the content changed
# The recipe runs under make -n too, so a dry run shows the stages to redo.
# The RTL file names count from the checkout, so that a clone in another
# folder finds its stages up to date.
define flow_stamp
	+@mkdir -p $(FLOW_STAMPS)
	+@( echo "$(FLOW_DONT_USE) $(patsubst $(FLOW_ROOT)/%,%,$(FLOW_VERILOG_FILES))"; cat $(2) ) | md5sum > $(FLOW_STAMPS)/$(1).new
	+@if cmp -s $(FLOW_STAMPS)/$(1).new $(FLOW_STAMPS)/$(1).md5; then rm $(FLOW_STAMPS)/$(1).new; \
	  else mv $(FLOW_STAMPS)/$(1).new $(FLOW_STAMPS)/$(1).md5; echo "flow: $(1) inputs changed"; fi
endef

.PHONY: flow-platform synth floorplan place cts grt route eco rounds finish gds flow-clean FORCE

$(FLOW_STAMPS)/platform.md5: FORCE
	$(call flow_stamp,platform,$(FLOW_PLATFORM_INPUTS))

$(FLOW_STAMPS)/synth.md5: FORCE | $(FLOW_PLATFORM_DIR)/manifest.md5
	$(call flow_stamp,synth,$(FLOW_STAMPS)/platform.md5 $(FLOW_SYNTH_INPUTS))

$(FLOW_STAMPS)/floorplan.md5: $(FLOW_STAMPS)/synth.md5 FORCE
	$(call flow_stamp,floorplan,$(FLOW_STAMPS)/synth.md5 $(FLOW_FLOORPLAN_INPUTS))

$(FLOW_STAMPS)/place.md5: $(FLOW_STAMPS)/floorplan.md5 FORCE
	$(call flow_stamp,place,$(FLOW_STAMPS)/floorplan.md5 $(FLOW_PLACE_INPUTS))

$(FLOW_STAMPS)/cts.md5: $(FLOW_STAMPS)/place.md5 FORCE
	$(call flow_stamp,cts,$(FLOW_STAMPS)/place.md5 $(FLOW_CTS_INPUTS))

$(FLOW_STAMPS)/grt.md5: $(FLOW_STAMPS)/cts.md5 FORCE
	$(call flow_stamp,grt,$(FLOW_STAMPS)/cts.md5 $(FLOW_GRT_INPUTS))

$(FLOW_STAMPS)/route.md5: $(FLOW_STAMPS)/grt.md5 FORCE
	$(call flow_stamp,route,$(FLOW_STAMPS)/grt.md5)

$(FLOW_STAMPS)/eco.md5: $(FLOW_STAMPS)/route.md5 FORCE
	$(call flow_stamp,eco,$(FLOW_STAMPS)/route.md5 $(FLOW_ECO_INPUTS))

$(FLOW_STAMPS)/rounds.md5: $(FLOW_STAMPS)/eco.md5 FORCE
	$(call flow_stamp,rounds,$(FLOW_STAMPS)/eco.md5 $(FLOW_ROUNDS_INPUTS))

$(FLOW_STAMPS)/finish.md5: $(FLOW_STAMPS)/rounds.md5 FORCE
	$(call flow_stamp,finish,$(FLOW_STAMPS)/rounds.md5 $(FLOW_FINISH_INPUTS))

$(FLOW_STAMPS)/gds.md5: $(FLOW_STAMPS)/finish.md5 FORCE
	$(call flow_stamp,gds,$(FLOW_STAMPS)/finish.md5 $(FLOW_GDS_INPUTS))

# Platform copy
$(FLOW_PLATFORM_DIR)/manifest.md5: $(FLOW_STAMPS)/platform.md5
	FLOW_HOME=$(FLOW_HOME) $(FLOW_ROOT)/flow/setup_platform.sh $(FLOW_PLATFORM_DIR)

flow-platform: $(FLOW_PLATFORM_DIR)/manifest.md5

# Synthesis
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.md5
	@test -n "$(FLOW_VERILOG_FILES)" || { echo "flow: no RTL files (design.json or FLOW_VERILOG_FILES)"; exit 1; }
	@echo "flow: synthesis"
	rm -f $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/clock_period.txt
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

synth: $(FLOW_RESULTS)/1_synth.odb

# Floorplan, macros, taps, grid and scan swap
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.md5 $(FLOW_RESULTS)/1_synth.odb
	@echo "flow: floorplan"
	$(FLOW_ORFS) do-floorplan
	@touch $@

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# Placement, scan stitch and repair
$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.md5 $(FLOW_RESULTS)/2_floorplan.odb
	@echo "flow: placement"
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $@

place: $(FLOW_RESULTS)/3_place.odb

# Clock trees, macro clock pins and repair against the tree
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.md5 $(FLOW_RESULTS)/3_place.odb
	@echo "flow: clock tree"
	$(FLOW_ORFS) do-4_1_cts do-4_cts

cts: $(FLOW_RESULTS)/4_cts.odb

# Global routing, by the project's own script
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.md5 $(FLOW_RESULTS)/4_cts.odb
	@echo "flow: global route"
	rm -f $@
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	@test -f $@

grt: $(FLOW_RESULTS)/5_1_grt.odb

# Detailed routing, kept apart from the ECO's result
$(FLOW_RESULTS)/5_2_drt.odb: $(FLOW_STAMPS)/route.md5 $(FLOW_RESULTS)/5_1_grt.odb
	@echo "flow: detailed route"
	$(FLOW_ORFS) do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $@

route: $(FLOW_RESULTS)/5_2_drt.odb

# ECO on the routed database
$(FLOW_RESULTS)/5_3_eco.odb: $(FLOW_STAMPS)/eco.md5 $(FLOW_RESULTS)/5_2_drt.odb
	@echo "flow: eco"
	rm -f $@ $(FLOW_RESULTS)/5_3_eco_before.*
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_3_eco_extract ECO_ROUND=0 NUM_CORES=4
	@test -f $(FLOW_RESULTS)/5_3_eco_before.spef
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco
	@test -f $@

eco: $(FLOW_RESULTS)/5_3_eco.odb

# Repair rounds on the extracted ECO result
# Each round extracts the routed database in one session, times it in a
# second and, unless setup, hold and the slew and capacitance limits are
# met, repairs and routes the changed nets in a third (flow/eco_extract.tcl,
# flow/eco_state.tcl, flow/eco_rounds.tcl). The last extraction only
# reports. A round that cannot tell its state stops the stage.
FLOW_ECO_ROUNDS = 2
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_STAMPS)/rounds.md5 $(FLOW_RESULTS)/5_3_eco.odb
	@echo "flow: eco rounds"
	rm -f $@ $(FLOW_RESULTS)/5_4_round*
	cp $(FLOW_RESULTS)/5_3_eco.odb $(FLOW_RESULTS)/5_4_eco_round.odb
	@for round in $$(seq 1 $$(($(FLOW_ECO_ROUNDS) + 1))); do \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_round$${round}_extract ECO_ROUND=$$round NUM_CORES=4; \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_state.tcl RUN_LOG_NAME_STEM=5_4_eco_round$${round}_state ECO_ROUND=$$round NUM_CORES=4; \
	  state=$$(cat $(FLOW_RESULTS)/5_4_round$$round.state 2>/dev/null); \
	  echo "flow: eco round $$round: $${state:-no state}"; \
	  case "$$state" in met) break ;; repair) ;; *) exit 1 ;; esac; \
	  if [ $$round -gt $(FLOW_ECO_ROUNDS) ]; then echo "flow: eco rounds: misses left after $(FLOW_ECO_ROUNDS) rounds"; break; fi; \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_rounds.tcl RUN_LOG_NAME_STEM=5_4_eco_round$$round ECO_ROUND=$$round; \
	  grep -q "eco round $$round: routed and written" $(FLOW_LOGS)/5_4_eco_round$$round.log || exit 1; \
	done
	mv $(FLOW_RESULTS)/5_4_eco_round.odb $@

rounds: $(FLOW_RESULTS)/5_2_route.odb

# Fill, final report and GDS
$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/finish.md5 $(FLOW_RESULTS)/5_2_route.odb
	@echo "flow: finish"
	rm -f $(FLOW_RESULTS)/6_*
	$(FLOW_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish

finish: $(FLOW_RESULTS)/6_final.odb

# Split short wire ends off before streaming
# KLayout's DEF reader joins a path whose end segment is shorter than half
# the wire width and then loses part of it.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/gds.md5 $(FLOW_RESULTS)/6_final.odb
	@echo "flow: gds"
	python3 $(FLOW_ROOT)/scripts/def_split_wire_ends.py $(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.def
	$(FLOW_ORFS) do-gds
	@test -f $@

gds: $(FLOW_RESULTS)/6_final.gds

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_STAMPS)

FORCE:

# Checks after placement
FLOW_PLACED = $(FLOW_RESULTS)/3_place.odb
FLOW_CHECK_ODB ?= $(FLOW_PLACED)
FLOW_MODE_SDC = $(FLOW_ROOT)/flow/constraints/func.sdc $(FLOW_ROOT)/flow/constraints/shift.sdc

.PHONY: check-no-256x256 check-floorplan check-flow check-early ci-flow flow-image flow-timing clock-report

# Clock arrivals by group on one corner
# CLOCK_REPORT_SPEF names an extraction; without one the wires are
# estimated from placement, with clock wires on M5.
CLOCK_REPORT_ODB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_REPORT_SPEF ?=
CLOCK_REPORT_CORNER ?= slow
clock-report:
	@test -f $(CLOCK_REPORT_ODB) || { echo "flow: no database $(CLOCK_REPORT_ODB)"; exit 1; }
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report_$(basename $(notdir $(CLOCK_REPORT_ODB)))_$(CLOCK_REPORT_CORNER) \
	  CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) CLOCK_REPORT_SPEF=$(CLOCK_REPORT_SPEF) CLOCK_REPORT_CORNER=$(CLOCK_REPORT_CORNER)

check-no-256x256:
	$(FLOW_ROOT)/scripts/check_no_256x256.sh $(FLOW_BUILD)

check-floorplan:
	@test -f $(FLOW_CHECK_ODB) || { echo "flow: no database $(FLOW_CHECK_ODB)"; exit 1; }
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(FLOW_CHECK_ODB) CHECK_CONFIG=$(FLOW_ROOT)/flow/config.mk

check-flow:
	@test -f $(FLOW_PLACED) || { echo "flow: no placed database, run make place"; exit 1; }
	$(foreach sdc,$(FLOW_MODE_SDC),$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_flow.tcl \
	  RUN_LOG_NAME_STEM=check_flow_$(basename $(notdir $(sdc))) CHECK_ODB=$(FLOW_PLACED) CHECK_SDC=$(sdc) &&) true

check-early:
	@test -f $(FLOW_PLACED) || { echo "flow: no placed database, run make place"; exit 1; }
	signoff run $(FLOW_ROOT)/signoff/l2_slice.toml --early $(FLOW_PLACED) --out $(FLOW_BUILD)/early

flow-image:
	@test -f $(FLOW_PLACED) || { echo "flow: no placed database, run make place"; exit 1; }
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(FLOW_PLACED) IMAGE_FILE=$(FLOW_BUILD)/placed.png \
	  openroad -gui -no_init -exit $(FLOW_ROOT)/scripts/save_layout_image.tcl
	@test -x /usr/bin/convert || { echo "flow: ImageMagick is missing (apt-get install imagemagick)"; exit 1; }
	/usr/bin/convert $(FLOW_BUILD)/placed.png -resize 360x -colors 64 $(FLOW_BUILD)/placed_small.png

flow-timing:
	@test -f $(FLOW_PLACED) || { echo "flow: no placed database, run make place"; exit 1; }
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/report_place_timing.tcl RUN_LOG_NAME_STEM=timing_place \
	  REPORT_ODB=$(FLOW_PLACED) REPORT_SDC=$(FLOW_RESULTS)/3_place.sdc

ci-flow: place check-no-256x256 check-floorplan check-flow check-early

# Failure cases of the flow's own checks
# Each check must fail on its bad input in tests/cases, or this target fails.
FLOW_CASES = $(FLOW_ROOT)/tests/cases
FLOW_CASE_LOGS = $(FLOW_BUILD)/cases

.PHONY: check-cases def-split-case

# Split a short end off on both sides, and stop on a statement it can't read
def-split-case:
	@mkdir -p $(FLOW_CASE_LOGS)
	python3 $(FLOW_ROOT)/scripts/def_split_wire_ends.py $(FLOW_CASES)/def_split/layers.lef \
	  $(FLOW_CASES)/def_split/short_ends.def $(FLOW_CASE_LOGS)/short_ends.def
	grep -q "NEW M2 ( 80940 16623 ) ( 80937 16623 0 )" $(FLOW_CASE_LOGS)/short_ends.def
	grep -q "NEW M2 ( 37053 170595 0 ) ( 37050 170595 )" $(FLOW_CASE_LOGS)/short_ends.def
	grep -q "ROUTED M2 ( 1000 1000 ) ( 5000 \* ) VIA23 ( \* 2000 0 ) ;" $(FLOW_CASE_LOGS)/short_ends.def
	! python3 $(FLOW_ROOT)/scripts/def_split_wire_ends.py $(FLOW_CASES)/def_split/layers.lef \
	  $(FLOW_CASES)/def_split/unparsed.def $(FLOW_CASE_LOGS)/unparsed.def
	@echo "flow: def split case passed"

check-cases:
	@test -f $(FLOW_PLACED) || { echo "flow: no placed database, run make place"; exit 1; }
	@mkdir -p $(FLOW_CASE_LOGS)
	@echo "flow: case withdrawn macro"
	@! $(FLOW_ROOT)/scripts/check_no_256x256.sh $(FLOW_CASES)/flow_withdrawn_macro > $(FLOW_CASE_LOGS)/withdrawn_macro.log 2>&1
	@grep -q "FAIL" $(FLOW_CASE_LOGS)/withdrawn_macro.log
	@echo "flow: case unmatched constraint"
	@! $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=case_unmatched CHECK_ODB=$(FLOW_PLACED) \
	  CHECK_SDC="$(FLOW_ROOT)/flow/constraints/func.sdc $(FLOW_CASES)/flow_unmatched.sdc" > $(FLOW_CASE_LOGS)/unmatched.log 2>&1
	@grep -q "check_flow: FAIL" $(FLOW_CASE_LOGS)/unmatched.log
	@echo "flow: case unconstrained endpoints"
	@! $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=case_unconstrained CHECK_ODB=$(FLOW_PLACED) \
	  CHECK_SDC=$(FLOW_CASES)/flow_unconstrained.sdc > $(FLOW_CASE_LOGS)/unconstrained.log 2>&1
	@grep -q "check_flow: FAIL" $(FLOW_CASE_LOGS)/unconstrained.log
	@echo "flow: case illegal macro"
	@! $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=case_illegal_macro CHECK_ODB=$(FLOW_PLACED) \
	  CHECK_SDC=$(FLOW_ROOT)/flow/constraints/func.sdc CHECK_PATCH=$(FLOW_CASES)/flow_illegal_macro.tcl > $(FLOW_CASE_LOGS)/illegal_macro.log 2>&1
	@grep -q "check_flow: FAIL" $(FLOW_CASE_LOGS)/illegal_macro.log
	@echo "flow: case unconnected supply"
	@! $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=case_unconnected_supply CHECK_ODB=$(FLOW_PLACED) \
	  CHECK_SDC=$(FLOW_ROOT)/flow/constraints/func.sdc CHECK_PATCH=$(FLOW_CASES)/flow_unconnected_supply.tcl > $(FLOW_CASE_LOGS)/unconnected_supply.log 2>&1
	@grep -q "check_flow: FAIL" $(FLOW_CASE_LOGS)/unconnected_supply.log
	@echo "flow: case bad floorplan"
	@! $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=case_bad_floorplan CHECK_ODB=$(FLOW_PLACED) \
	  CHECK_CONFIG=$(FLOW_ROOT)/flow/config.mk CHECK_PATCH=$(FLOW_CASES)/flow_bad_floorplan.tcl > $(FLOW_CASE_LOGS)/bad_floorplan.log 2>&1
	@grep -q "check_floorplan: FAIL" $(FLOW_CASE_LOGS)/bad_floorplan.log
	@echo "flow: case SLVT share"
	@! $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=case_slvt_share CHECK_ODB=$(FLOW_PLACED) \
	  CHECK_CONFIG=$(FLOW_ROOT)/flow/config.mk CHECK_PATCH=$(FLOW_CASES)/flow_slvt_share.tcl > $(FLOW_CASE_LOGS)/slvt_share.log 2>&1
	@grep -q "check_floorplan: FAIL SLVT share" $(FLOW_CASE_LOGS)/slvt_share.log
	@echo "flow: every check failed on its bad input"
