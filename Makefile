# Frontage-IPF build and checks

SHELL := /bin/bash
CONFIG := signoff/frontage_ipf.toml

.PHONY: all test bench function early views
all: place

include flow/flow.mk

# Testbench on the RTL, with the RTL's assertions and the clock-gate checks
# of tb/gate_checks.sv, which the sign-off command's bench leaves out
bench:
	tb/run.sh

# SRAM views for sign-off
views:
	python3 scripts/sram_power_views.py

# Function checks on the RTL
function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# Constraints and taps on the placed database
early: $(FLOW_BUILD)/3_place.odb views
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb --out build/signoff/early

# The test command of the README and CI
test: bench function four-state four-state-bad place early check-placed check-placed-bad

# Final database against the SLVT share, the starting utilization and the outline
FINAL_DB ?= $(FLOW_BUILD)/6_final.odb
FINAL_OPENROAD = openroad -exit -no_splash -threads 4
FINAL_BAD_CASES = $(basename $(notdir $(wildcard tests/cases/final_check/*.tcl)))

.PHONY: check-final check-final-bad
check-final: $(FINAL_DB)
	FINAL_DB=$(FINAL_DB) $(FINAL_OPENROAD) scripts/check_final.tcl

# Each case spoils a copy of the final database or of the synthesis report,
# and passes only when the check fails on the check named in its first line.
check-final-bad: $(FINAL_DB)
	@rm -rf build/final_check
	@mkdir -p build/final_check
	@test -n "$(FINAL_BAD_CASES)" || { echo "no bad cases in tests/cases/final_check"; exit 1; }
	@for case in $(FINAL_BAD_CASES); do \
	  expected=$$(sed -n '1s/^# expect: //p' tests/cases/final_check/$$case.tcl); \
	  log=build/final_check/$$case.log; \
	  test -n "$$expected" || { echo "$$case: no expected check"; exit 1; }; \
	  FINAL_DB=$(FINAL_DB) $(FINAL_OPENROAD) tests/cases/final_check/$$case.tcl > $$log 2>&1 || { echo "$$case: case did not build"; tail -5 $$log; exit 1; }; \
	  stat=$$(cat build/final_check/$$case.stat 2>/dev/null); \
	  if FINAL_DB=build/final_check/$$case.odb FINAL_SYNTH_STAT="$$stat" \
	      $(FINAL_OPENROAD) scripts/check_final.tcl >> $$log 2>&1; then \
	    echo "$$case: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$expected:" $$log || { echo "$$case: failed, but not on $$expected"; tail -12 $$log; exit 1; }; \
	  grep "^FAIL" $$log | sed "s/^/$$case: /"; \
	done

# IR maps at 1.25 times the workload's power, from the sign-off run's voltage files
IR_SIGNOFF ?= build/signoff/frontage_ipf
IR_BAD_CASES = $(notdir $(patsubst %/expect,%,$(wildcard tests/cases/ir_maps/*/expect)))

.PHONY: ir-maps ir-maps-bad
ir-maps:
	python3 scripts/ir_maps.py --ir $(IR_SIGNOFF)/ir --out build/ir_maps

# Each case holds hand-written voltage files and passes only when the script
# fails on the rail or step named in its expect file.
ir-maps-bad:
	@rm -rf build/ir_maps/cases
	@mkdir -p build/ir_maps/cases
	@test -n "$(IR_BAD_CASES)" || { echo "no bad cases in tests/cases/ir_maps"; exit 1; }
	@for case in $(IR_BAD_CASES); do \
	  expected=$$(cat tests/cases/ir_maps/$$case/expect); \
	  log=build/ir_maps/cases/$$case.log; \
	  test -n "$$expected" || { echo "$$case: no expected check"; exit 1; }; \
	  if python3 scripts/ir_maps.py --config tests/cases/ir_maps/power.toml --ir tests/cases/ir_maps/$$case/ir --out build/ir_maps/cases/$$case > $$log 2>&1; then \
	    echo "$$case: the script passed a bad input"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$expected:" $$log || { echo "$$case: failed, but not on $$expected"; tail -12 $$log; exit 1; }; \
	  grep "^FAIL" $$log | sed "s/^/$$case: /"; \
	done

# Gate-level simulations: scan shift through every chain, and four-state reset
SIM_BUILD = build/sims
SCAN_NETLIST ?= $(FLOW_BUILD)/6_final.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains_tree.tsv
SCAN_CASES = $(basename $(notdir $(wildcard tests/cases/scan_shift/*.py)))
FOUR_STATE_NETLIST ?= $(FLOW_NETLIST)
FOUR_STATE_CASES = $(basename $(notdir $(wildcard tests/cases/four_state/*.py)))

.PHONY: scan-shift scan-shift-bad four-state four-state-bad
$(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb

scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) $(SCAN_NETLIST)

# Each case spoils a copy of the netlist, and passes only when the check
# fails with the line given in its first line.
scan-shift-bad: $(SCAN_NETLIST)
	@test -n "$(SCAN_CASES)" || { echo "no bad cases in tests/cases/scan_shift"; exit 1; }
	@for case in $(SCAN_CASES); do \
	  expected=$$(sed -n '1s/^# expect: //p' tests/cases/scan_shift/$$case.py); \
	  work=$(SIM_BUILD)/scan_shift_bad/$$case; \
	  test -n "$$expected" || { echo "$$case: no expected failure"; exit 1; }; \
	  rm -rf $$work; mkdir -p $$work; \
	  python3 tests/cases/scan_shift/$$case.py $(SCAN_NETLIST) $(SCAN_CHAINS) $$work/netlist.v \
	    > $$work/result.log 2>&1 || { echo "$$case: case did not build"; tail -5 $$work/result.log; exit 1; }; \
	  if python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --work $$work $$work/netlist.v >> $$work/result.log 2>&1; then \
	    echo "$$case: the shift test passed a bad netlist"; exit 1; \
	  fi; \
	  grep -Eq "^$$expected" $$work/result.log || { echo "$$case: failed, but not with $$expected"; tail -5 $$work/result.log; exit 1; }; \
	  grep "^FAIL" $$work/result.log | sed "s/^/$$case: /"; \
	done

four-state: $(FOUR_STATE_NETLIST)
	scripts/four_state_sim.sh $(FOUR_STATE_NETLIST)

four-state-bad: $(FOUR_STATE_NETLIST)
	@test -n "$(FOUR_STATE_CASES)" || { echo "no bad cases in tests/cases/four_state"; exit 1; }
	@for case in $(FOUR_STATE_CASES); do \
	  expected=$$(sed -n '1s/^# expect: //p' tests/cases/four_state/$$case.py); \
	  work=$(SIM_BUILD)/four_state_bad/$$case; \
	  test -n "$$expected" || { echo "$$case: no expected failure"; exit 1; }; \
	  rm -rf $$work; mkdir -p $$work; \
	  python3 tests/cases/four_state/$$case.py $(FOUR_STATE_NETLIST) $$work/netlist.v \
	    > $$work/result.log 2>&1 || { echo "$$case: case did not build"; tail -5 $$work/result.log; exit 1; }; \
	  if FOUR_STATE_WORK=$$work scripts/four_state_sim.sh $$work/netlist.v >> $$work/result.log 2>&1; then \
	    echo "$$case: the four-state test passed a bad netlist"; exit 1; \
	  fi; \
	  grep -Eq "^$$expected" $$work/result.log || { echo "$$case: failed, but not with $$expected"; tail -5 $$work/result.log; exit 1; }; \
	  grep -e "^first X" -e "^FAIL" $$work/result.log | sed "s/^/$$case: /"; \
	done

# Full sign-off
# Every stage to GDS, the sign-off command with every group, and the own
# checks. Each step runs even when one before it fails, and the target fails
# if any did.
SIGNOFF_STEPS = check-final check-final-bad scan-shift scan-shift-bad four-state four-state-bad ir-maps ir-maps-bad

.PHONY: signoff
signoff: gds views bump-sources
	@status=0; \
	signoff run $(CONFIG) || status=1; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "make signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status
