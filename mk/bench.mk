# Bench runs in Verilator, outside signoff

BENCH_OUT := build/bench/make
BENCH_PERIOD_NS ?= 1.111
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
BENCH_MODELS := models/l2_tag_fault_pkg.sv models/fakeram_256x128.sv models/fakeram7_128x64.sv \
  models/fakeregfile_64x64.sv models/fakeram7_64x256.sv
BENCH_FILES := tb/l2_ref_model.sv tb/l2_tb_pkg.sv tb/l2_fabric_driver.sv tb/l2_response_monitor.sv \
  tb/l2_memory_controller.sv tb/l2_passthrough_checker.sv tb/l2_slice_tb.sv
BENCH_RUNS := workload misses locks unlock_all tag_errors credits ordering core_reset bus_reset \
  both_resets:3 random:1 random:2

# The kit's clock gate model is built on a primitive that Verilator cannot
# compile, so the bench builds this behavioural twin in its place.
define BENCH_CLOCK_GATE
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
endef
export BENCH_CLOCK_GATE

.PHONY: bench bench-build

$(BENCH_OUT)/clock_gate.sv: mk/bench.mk
	mkdir -p $(BENCH_OUT)
	echo "$$BENCH_CLOCK_GATE" > $@

$(BENCH_OUT)/obj/bench: $(BENCH_OUT)/clock_gate.sv $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module l2_slice_tb \
	  -Mdir $(BENCH_OUT)/obj -o bench $^ > $(BENCH_OUT)/build.log 2>&1 || (tail -30 $(BENCH_OUT)/build.log; exit 1)

bench-build: $(BENCH_OUT)/obj/bench

# Run every case and print its figures and verdict
bench: $(BENCH_OUT)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; args="+test=$$name"; \
	  if [ "$$run" != "$$name" ]; then args="$$args +seed=$${run#*:}"; name="$$name.$${run#*:}"; fi; \
	  echo "run $$args"; \
	  $(BENCH_OUT)/obj/bench $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_OUT)/$$name.log 2>&1; \
	  grep -m3 "^ERROR" $(BENCH_OUT)/$$name.log; grep "^FIGURE" $(BENCH_OUT)/$$name.log; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_OUT)/$$name.log | tail -1); \
	  echo "  $${verdict:-BENCH FAIL (no verdict)}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# Replacement order: the victim of every miss and the pseudo-LRU tree, seen
# at the ports of l2_slice (tb/replacement), with the bench's driver, monitor,
# memory controller and reference model
REPL_OUT := build/bench/replacement
REPL_STEPS ?= 600
REPL_SEEDS ?= 1 2 3
REPL_FILES := tb/l2_ref_model.sv tb/l2_tb_pkg.sv tb/l2_fabric_driver.sv tb/l2_response_monitor.sv \
  tb/l2_memory_controller.sv tb/replacement/l2_replacement_tb.sv
REPL_VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module l2_replacement_tb

.PHONY: replacement replacement-case

$(REPL_OUT)/rtl/obj/bench: $(BENCH_OUT)/clock_gate.sv $(BENCH_MODELS) $(BENCH_RTL) $(REPL_FILES)
	mkdir -p $(REPL_OUT)/rtl
	$(REPL_VERILATOR) -Mdir $(REPL_OUT)/rtl/obj -o bench $^ > $(REPL_OUT)/rtl/build.log 2>&1 \
	  || (tail -30 $(REPL_OUT)/rtl/build.log; exit 1)

replacement: $(REPL_OUT)/rtl/obj/bench
	@failed=0; \
	for seed in $(REPL_SEEDS); do \
	  $(REPL_OUT)/rtl/obj/bench +seed=$$seed +steps=$(REPL_STEPS) > $(REPL_OUT)/rtl/seed$$seed.log 2>&1; \
	  grep -m5 "^ERROR\|^  due\|^  seen" $(REPL_OUT)/rtl/seed$$seed.log; \
	  grep "^replacement: " $(REPL_OUT)/rtl/seed$$seed.log | tail -3; \
	  grep -q "^replacement: PASS" $(REPL_OUT)/rtl/seed$$seed.log || failed=1; \
	done; \
	exit $$failed

# The same bench on l2_plru with the subtree choice of the tree update
# inverted; it must fail on a write-back of another way than the walk's
$(REPL_OUT)/case/l2_plru.sv: rtl/l2_plru.sv mk/bench.mk
	mkdir -p $(@D)
	sed 's/^    if (touch_way\[2\]) begin$$/    if (!(touch_way[2])) begin/' $< > $@
	[ "$$(diff $< $@ | grep -c '^>')" = 1 ] || { echo "replacement-case: no one line changed in $<"; rm -f $@; exit 1; }

$(REPL_OUT)/case/obj/bench: $(BENCH_OUT)/clock_gate.sv $(BENCH_MODELS) $(filter-out rtl/l2_plru.sv,$(BENCH_RTL)) \
  $(REPL_OUT)/case/l2_plru.sv $(REPL_FILES)
	$(REPL_VERILATOR) -Mdir $(REPL_OUT)/case/obj -o bench $^ > $(REPL_OUT)/case/build.log 2>&1 \
	  || (tail -30 $(REPL_OUT)/case/build.log; exit 1)

replacement-case: $(REPL_OUT)/case/obj/bench
	$(REPL_OUT)/case/obj/bench +seed=1 +steps=$(REPL_STEPS) > $(REPL_OUT)/case/run.log 2>&1 || true
	grep "^replacement: " $(REPL_OUT)/case/run.log | tail -3
	grep -q "the evict link did not carry the transfers due" $(REPL_OUT)/case/run.log
	grep -q "^replacement: FAIL" $(REPL_OUT)/case/run.log
	@echo "replacement-case: the inverted tree update fails as it must"
