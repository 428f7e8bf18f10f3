# Scan shift and four-state reset checks

SCAN_OUT := build/scan
NETLIST ?= $(FLOW_RESULTS)/6_final.v
SYNTH_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v

.PHONY: scan-shift scan-shift-case scan-enable-case xcheck xcheck-case

# Shift a pattern through every chain of the netlist
scan-shift:
	python3 scripts/scan_shift.py $(NETLIST) --out $(SCAN_OUT)/shift

# Cut one chain link and require the shift to fail on it
scan-shift-case:
	mkdir -p $(SCAN_OUT)/shift_case
	python3 tests/cases/scan_cut_link.py $(NETLIST) $(SCAN_OUT)/shift_case/cut.v
	{ python3 scripts/scan_shift.py $(SCAN_OUT)/shift_case/cut.v --out $(SCAN_OUT)/shift_case || true; } \
	  | tee $(SCAN_OUT)/shift_case/run.log
	grep -q "^scan_shift: FAIL .*does not carry the pattern" $(SCAN_OUT)/shift_case/run.log
	@echo "scan-shift-case: the cut chain fails as it must"

# Check that no control output is unknown after reset
# Icarus cannot elaborate the RTL, so the check runs on the synthesized
# netlist with cell models from Liberty.
xcheck:
	python3 scripts/xcheck_reset.py $(SYNTH_NETLIST) --out $(SCAN_OUT)/xcheck

# Remove the sweep's reset and require the check to fail on it
xcheck-case:
	mkdir -p $(SCAN_OUT)/xcheck_case
	python3 tests/cases/xcheck_sweep_no_reset.py $(SYNTH_NETLIST) $(SCAN_OUT)/xcheck_case/no_reset.v
	{ python3 scripts/xcheck_reset.py $(SCAN_OUT)/xcheck_case/no_reset.v --out $(SCAN_OUT)/xcheck_case || true; } \
	  | tee $(SCAN_OUT)/xcheck_case/run.log
	grep -q "^xcheck: X or Z on req_ready" $(SCAN_OUT)/xcheck_case/run.log
	grep -q "^xcheck: FAIL" $(SCAN_OUT)/xcheck_case/run.log
	@echo "xcheck-case: the sweep without reset fails as it must"

# Raise scan_en 1 ns before the first shift edge and require the
# testbench's scan_en rule to fail
scan-enable-case:
	mkdir -p $(SCAN_OUT)/enable_case
	{ python3 scripts/scan_shift.py $(NETLIST) --out $(SCAN_OUT)/enable_case --enable-gap 1000 || true; } \
	  | tee $(SCAN_OUT)/enable_case/run.log
	grep -q "after scan_en changed" $(SCAN_OUT)/enable_case/run.log
	grep -q "^scan_shift: FAIL" $(SCAN_OUT)/enable_case/run.log
	@echo "scan-enable-case: the late scan_en fails as it must"
