# Hand-off views of frontage_ipf and their read-back

HANDOFF = build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_FROM ?= $(FLOW_BUILD)/6_final
HANDOFF_OPENROAD = openroad -exit -no_splash -threads 4
HANDOFF_CORNERS = slow fast
export HANDOFF HANDOFF_WORK HANDOFF_FROM

# Final database
# The views read the final files alone and name no rule of the flow, so a
# changed RTL or stage script never reruns the route from here.
HANDOFF_FINAL = $(HANDOFF_WORK)/final.sha256

$(HANDOFF_FINAL): handoff-force
	@mkdir -p $(dir $@)
	@for suffix in odb def spef; do \
	  test -f $(HANDOFF_FROM).$$suffix || { echo "$(HANDOFF_FROM).$$suffix is missing (make final writes it)"; exit 1; }; \
	done
	@sha256sum $(HANDOFF_FROM).odb $(HANDOFF_FROM).def $(HANDOFF_FROM).spef | cmp -s - $@ || \
	  sha256sum $(HANDOFF_FROM).odb $(HANDOFF_FROM).def $(HANDOFF_FROM).spef > $@

.PHONY: handoff-force
handoff-force:

# GDS
# Streamed from the final DEF with the platform's KLayout technology, which
# carries the layer map. Its LEF paths count from the DEF's folder. The
# technology also streams the DEF's placement blockages and regions, on
# layers outside the map that KLayout numbers itself (31/0 for the clock
# corridor), so both are turned off.
$(HANDOFF)/frontage_ipf.gds: $(HANDOFF_FINAL)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(HANDOFF_WORK)/klayout.lyt --reference-dir $(dir $(HANDOFF_FROM)) \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach master,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)
	sed -i -e 's|<produce-placement-blockages>true<|<produce-placement-blockages>false<|' \
	  -e 's|<produce-regions>true<|<produce-regions>false<|' $(HANDOFF_WORK)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=frontage_ipf -rd in_def=$(HANDOFF_FROM).def \
	  -rd in_files="$(FLOW_GDS_LIBS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(HANDOFF_WORK)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(HANDOFF_WORK)/gds.log 2>&1 || { tail -20 $(HANDOFF_WORK)/gds.log; rm -f $@; exit 1; }

# LEF and netlists
$(HANDOFF)/frontage_ipf.lef $(HANDOFF)/frontage_ipf.v $(HANDOFF)/frontage_ipf_physical.v &: \
    $(HANDOFF_FINAL) flow/handoff_views.tcl flow/common.tcl
	$(HANDOFF_OPENROAD) flow/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }

# Liberty, a late and an early view at each corner
# Each corner is written in sessions of its own: the first finds the slew of
# each input's driving cell, the second writes the model with those slews
# and measures its arcs with the block's OCV.
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/frontage_ipf_$(corner).lib)

$(HANDOFF_WORK)/frontage_ipf_%_drive.tcl: $(HANDOFF_FINAL) flow/abstract_drive.tcl flow/common.tcl $(FLOW_SDC)
	ABSTRACT_CORNER=$* $(HANDOFF_OPENROAD) flow/abstract_drive.tcl > $(HANDOFF_WORK)/drive_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/drive_$*.log; exit 1; }

$(HANDOFF_WORK)/frontage_ipf_%_nominal.lib: $(HANDOFF_WORK)/frontage_ipf_%_drive.tcl flow/abstract.tcl scripts/port_timing.tcl
	ABSTRACT_CORNER=$* $(HANDOFF_OPENROAD) flow/abstract.tcl > $(HANDOFF_WORK)/abstract_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract_$*.log; exit 1; }

# The cases of handoff-check-bad read the nominal model.
.PRECIOUS: $(HANDOFF_WORK)/frontage_ipf_%_drive.tcl $(HANDOFF_WORK)/frontage_ipf_%_nominal.lib

$(HANDOFF_LIBS): $(HANDOFF)/frontage_ipf_%.lib: $(HANDOFF_WORK)/frontage_ipf_%_nominal.lib scripts/abstract_arcs.py \
    signoff/frontage_ipf.limits.toml
	python3 scripts/abstract_arcs.py --model $< --ports $(HANDOFF_WORK)/frontage_ipf_$*_ports.tsv --sdc $(FLOW_SDC) \
	  --driver-lib $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(if $(filter slow,$*),SS,FF)_nldm_*.lib*) \
	  --late $@ --early $(HANDOFF)/frontage_ipf_$*_early.lib

# Parasitics and constraints
# The kit has one set of RC rules, so each corner's SPEF is the final extraction.
$(HANDOFF)/frontage_ipf_%.spef: $(HANDOFF_FINAL)
	cp $(HANDOFF_FROM).spef $@

$(HANDOFF)/frontage_ipf_%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

HANDOFF_VIEWS = $(HANDOFF)/frontage_ipf.gds $(HANDOFF)/frontage_ipf.lef $(HANDOFF)/frontage_ipf.v \
  $(HANDOFF)/frontage_ipf_physical.v $(HANDOFF_LIBS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/frontage_ipf_$(corner).spef) \
  $(HANDOFF)/frontage_ipf_func.sdc $(HANDOFF)/frontage_ipf_shift.sdc

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF)

# Read-back
# Each view is read back in a tool session of its own. The abstract is placed
# in a one-instance top, driven and loaded as the port budgets assume, and its
# port timing is compared with the block's own netlist and SPEF at each
# corner. A step that cannot run fails, and handoff-check fails if any did.
HANDOFF_CHECK ?= build/handoff_check
HANDOFF_BLOCK_CHECK ?= $(HANDOFF_CHECK)
HANDOFF_TOLERANCE ?= 5
HANDOFF_PESSIMISM ?= 30
HANDOFF_STA = sta -no_splash -threads 4 -exit
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)
HANDOFF_CHECK_STEPS = gds lef netlist $(foreach corner,$(HANDOFF_CORNERS),block-$(corner)) shift \
  $(foreach corner,$(HANDOFF_CORNERS),top-$(corner) compare-$(corner))
export HANDOFF_CHECK

.PHONY: handoff-check handoff-check-gds handoff-check-lef handoff-check-netlist handoff-check-shift
handoff-check-gds:
	@mkdir -p $(HANDOFF_CHECK)
	$(HANDOFF_PYTHON) scripts/check_gds.py --gds $(HANDOFF)/frontage_ipf.gds --lef $(HANDOFF)/frontage_ipf.lef \
	  --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --cells "$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_[LRS]*_220121a.gds"

handoff-check-lef:
	@mkdir -p $(HANDOFF_CHECK)
	CHECK_LEF=$(HANDOFF)/frontage_ipf.lef CHECK_DEF=$(HANDOFF_FROM).def $(HANDOFF_OPENROAD) scripts/check_lef.tcl

handoff-check-netlist:
	@mkdir -p $(HANDOFF_CHECK)
	CHECK_DEF=$(HANDOFF_FROM).def $(HANDOFF_OPENROAD) scripts/check_netlist.tcl

handoff-check-block-%:
	@mkdir -p $(HANDOFF_CHECK)
	CHECK_CORNER=$* CHECK_MODE=func $(HANDOFF_STA) scripts/handoff_block.tcl

handoff-check-shift:
	@mkdir -p $(HANDOFF_CHECK)
	CHECK_CORNER=slow CHECK_MODE=shift $(HANDOFF_STA) scripts/handoff_block.tcl

handoff-check-top-%:
	@mkdir -p $(HANDOFF_CHECK)
	python3 scripts/handoff_top.py --lef $(HANDOFF)/frontage_ipf.lef --lib $(HANDOFF)/frontage_ipf_$*.lib \
	  --arrivals $(HANDOFF_BLOCK_CHECK)/block_func_$*_clocks.tsv --verilog $(HANDOFF_CHECK)/top.v --sdc $(HANDOFF_CHECK)/top_$*.sdc
	CHECK_CORNER=$* CHECK_LEF=$(HANDOFF)/frontage_ipf.lef CHECK_LIB=$(HANDOFF)/frontage_ipf_$*.lib \
	  CHECK_EARLY_LIB=$(HANDOFF)/frontage_ipf_$*_early.lib $(HANDOFF_OPENROAD) scripts/handoff_top.tcl

handoff-check-compare-%:
	python3 scripts/handoff_compare.py --block $(HANDOFF_BLOCK_CHECK)/block_func_$*.tsv --top $(HANDOFF_CHECK)/top_$*.tsv \
	  --corner $* --tolerance $(HANDOFF_TOLERANCE) --pessimism $(HANDOFF_PESSIMISM) --out $(HANDOFF_CHECK)/compare_$*.tsv

handoff-check:
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	for step in $(HANDOFF_CHECK_STEPS); do \
	  log=$(HANDOFF_CHECK)/$$step.log; \
	  if $(MAKE) --no-print-directory handoff-check-$$step > $$log 2>&1; then result=pass; else result=FAIL; status=1; fi; \
	  printf '%-12s %s\n' $$step $$result; \
	  grep -e "^FAIL" -e "^PASS" $$log | sed 's/^/  /'; \
	  test $$result = pass || tail -5 $$log | sed 's/^/  | /'; \
	done; \
	exit $$status

# Each case spoils a copy of one view, or names views of its own, and
# passes only when one of its steps fails on the check named in its first
# line. The block's own timing comes from the last handoff-check.
HANDOFF_CASES = $(basename $(notdir $(wildcard tests/cases/handoff_check/*.sh)))

.PHONY: handoff-check-bad
handoff-check-bad:
	@test -n "$(HANDOFF_CASES)" || { echo "no bad cases in tests/cases/handoff_check"; exit 1; }
	@test -f $(HANDOFF_CHECK)/block_func_slow.tsv || { echo "run make handoff-check first"; exit 1; }
	@for case in $(HANDOFF_CASES); do \
	  script=tests/cases/handoff_check/$$case.sh; \
	  expected=$$(sed -n 's/^# expect: //p' $$script); \
	  steps=$$(sed -n 's/^# steps: //p' $$script); \
	  work=$(HANDOFF_CHECK)/cases/$$case; \
	  log=$$work/result.log; \
	  test -n "$$expected" -a -n "$$steps" || { echo "$$case: no expected check or steps"; exit 1; }; \
	  rm -rf $$work; mkdir -p $$work/views $$work/check; \
	  for view in $(HANDOFF)/frontage_ipf*; do ln -s $$(realpath $$view) $$work/views/; done; \
	  HANDOFF=$(HANDOFF) CASE_VIEWS=$$work/views sh $$script > $$log 2>&1 || { echo "$$case: case did not build"; tail -5 $$log; exit 1; }; \
	  failed=0; \
	  for step in $$steps; do \
	    $(MAKE) --no-print-directory handoff-check-$$step HANDOFF=$$work/views HANDOFF_CHECK=$$work/check \
	      HANDOFF_BLOCK_CHECK=$(HANDOFF_CHECK) >> $$log 2>&1 || failed=1; \
	  done; \
	  test $$failed = 1 || { echo "$$case: the check passed a bad view"; exit 1; }; \
	  grep -q "^FAIL $$expected:" $$log || { echo "$$case: failed, but not on $$expected"; tail -12 $$log; exit 1; }; \
	  grep "^FAIL $$expected:" $$log | head -3 | sed "s/^/$$case: /"; \
	done
