# Physical flow of frontage_ipf, from synthesis to global routing

FLOW_BUILD = build/flow
FLOW_THREADS ?= 8
FLOW_DESIGN_JSON ?= design.json
FLOW_SDC ?= constraints/func.sdc
export FLOW_DESIGN_JSON FLOW_SDC

FLOW_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN_JSON) 2>/dev/null)
FLOW_NETLIST = $(FLOW_BUILD)/orfs/results/asap7/frontage_ipf/base/1_2_yosys.v
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_OPENROAD = openroad -exit -no_splash -threads $(FLOW_THREADS)

# Content stamps
# A stage depends on the checksums of its inputs, so that touching a file
# without changing it reruns nothing.
FLOW_STAMPS = $(FLOW_BUILD)/stamps
flow_stamp = $(addprefix $(FLOW_STAMPS)/,$(addsuffix .sha256,$(1)))

$(FLOW_STAMPS)/%.sha256: % flow-force
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

.PHONY: flow-force
flow-force:

# Synthesis
# The platform sets DONT_USE_CELLS itself, so the list is given on the
# command line. DFFHQx4 has no scan twin. ORFS makes its netlist and SDC
# in one rule without a grouped target, so under the test's parallel make
# two synthesis runs wrote the same files side by side. Its make runs
# serially for that reason.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
FLOW_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Synthesis reads only the top, sources and include folders of
# design.json, so a change to the bench's entries leaves the netlist alone.
FLOW_DESIGN_SOURCES = $(FLOW_BUILD)/design_sources.txt

$(FLOW_DESIGN_SOURCES): $(FLOW_DESIGN_JSON) flow-force
	@mkdir -p $(dir $@)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["top"], *d["files"], *(d.get("inc") or []))' $< > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The abc target period is set in flow/config.mk, so the SDC does not
# enter synthesis. ORFS's work folder is cleared first, because ORFS does
# not see changes to flow/config.mk.
$(FLOW_NETLIST): $(FLOW_DESIGN_SOURCES) $(call flow_stamp,flow/config.mk $(FLOW_RTL))
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	rm -rf $(FLOW_BUILD)/orfs
	/usr/bin/time -f "synth: %e s" -a -o $(FLOW_LOGS)/times.txt \
	  $(FLOW_ORFS) synth > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -40 $(FLOW_LOGS)/1_synth.log; exit 1; }
	cp $(FLOW_BUILD)/orfs/reports/asap7/frontage_ipf/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt

# OpenROAD stages
define flow_stage
$(FLOW_BUILD)/$(1): $(call flow_stamp,flow/$(2).tcl flow/common.tcl $(3))
	@mkdir -p $(FLOW_LOGS)
	/usr/bin/time -f "$(2): %e s" -a -o $(FLOW_LOGS)/times.txt \
	  $$(FLOW_OPENROAD) flow/$(2).tcl > $(FLOW_LOGS)/$(2).log 2>&1 || { tail -40 $(FLOW_LOGS)/$(2).log; exit 1; }
endef

$(eval $(call flow_stage,2_floorplan.odb,floorplan,$(FLOW_NETLIST) $(FLOW_SDC)))
$(eval $(call flow_stage,2_scan.odb,scan_swap,$(FLOW_BUILD)/2_floorplan.odb $(FLOW_SDC)))
$(eval $(call flow_stage,2_pdn.odb,pdn,$(FLOW_BUILD)/2_scan.odb $(FLOW_SDC)))
$(eval $(call flow_stage,3_gpl.odb,global_place,$(FLOW_BUILD)/2_pdn.odb flow/scan_stitch.tcl $(FLOW_SDC)))
$(eval $(call flow_stage,3_place.odb,place,$(FLOW_BUILD)/3_gpl.odb $(FLOW_SDC)))
$(eval $(call flow_stage,4_cts_tree.odb,cts,$(FLOW_BUILD)/3_place.odb flow/corners.tcl flow/clock_groups.tcl flow/scan_restitch.tcl $(FLOW_SDC)))
$(eval $(call flow_stage,4_cts.odb,cts_repair,$(FLOW_BUILD)/4_cts_tree.odb flow/corners.tcl flow/clock_groups.tcl $(FLOW_SDC)))
$(eval $(call flow_stage,5_grt.odb,global_route,$(FLOW_BUILD)/4_cts.odb flow/corners.tcl flow/clock_groups.tcl $(FLOW_SDC)))
$(eval $(call flow_stage,5_route.odb,detail_route,$(FLOW_BUILD)/5_grt.odb flow/corners.tcl $(FLOW_SDC)))
$(eval $(call flow_stage,5_eco.odb,eco,$(FLOW_BUILD)/5_route.odb flow/eco_apply.tcl flow/extraction.tcl flow/corners.tcl $(FLOW_SDC)))
$(eval $(call flow_stage,5_eco_setup.odb,eco_setup,$(FLOW_BUILD)/5_eco.odb $(FLOW_SDC)))
$(eval $(call flow_stage,6_final.odb,final,$(FLOW_BUILD)/5_eco_round.odb flow/extraction.tcl flow/corners.tcl $(FLOW_SDC)))

# The detailed route and the ECO's route take most of the flow's time and
# run alone, on more threads. Their results repeat at this count.
ROUTE_THREADS ?= 12

# Routing ECO
# Setup and slew repairs at the slow corner on the swapped database
# (5_eco_setup.odb), then slew and hold buffers at the three corners, and
# every change routed again. A session that meets pins without an access
# point lists them and stops, and the next one reroutes their nets too.
# Three sessions at most.
# $(1): the folder that the sessions run in, $(2): the logs' prefix
define eco_route_sessions
	rm -f $(1)/$(FLOW_BUILD)/5_eco_route_pins.txt
	@for session in 1 2 3; do \
	  log=$(FLOW_LOGS)/$(2)_$$session.log; \
	  echo "(cd $(1) && $(FLOW_OPENROAD) flow/eco_route.tcl) > $$log"; \
	  /usr/bin/time -f "$(2) $$session: %e s" -a -o $(FLOW_LOGS)/times.txt \
	    bash -c "cd $(1) && $(FLOW_OPENROAD) flow/eco_route.tcl" > $$log 2>&1 && exit 0; \
	  grep -q "pins without an access point" $$log || { tail -40 $$log; exit 1; }; \
	done; \
	echo "routing ECO: pins without an access point after three sessions"; exit 1
endef

$(FLOW_BUILD)/5_eco_route.odb: $(call flow_stamp,flow/eco_route.tcl flow/common.tcl flow/corners.tcl $(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/5_eco_setup.odb $(FLOW_SDC))
	@mkdir -p $(FLOW_LOGS)
	$(call eco_route_sessions,.,eco_route)

# Later ECO rounds
# Each round takes the routed database of the round before in place of the
# swapped database, in a folder of its own with links to the scripts and
# constraints. There the database is extracted, the setup repair runs again
# with estimates for the nets that it adds or changes, and the routing ECO's
# script routes the changes. The final stage reads the last round's routed
# database.
# $(1): the round, $(2): the routed database that it starts from, $(3): the
# setup repair's script
eco_folder = $(FLOW_BUILD)/eco_round_$(1)

define eco_round
$(call eco_folder,$(1))/$(FLOW_BUILD)/5_eco.odb: $$(call flow_stamp,$(2))
	rm -rf $(call eco_folder,$(1))
	mkdir -p $(call eco_folder,$(1))/$(FLOW_BUILD) $(FLOW_LOGS)
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(call eco_folder,$(1))/
	cp $(2) $$@

$(call eco_folder,$(1))/$(FLOW_BUILD)/5_eco.spef: $$(call flow_stamp,flow/eco_extract.tcl flow/common.tcl flow/corners.tcl \
    flow/extraction.tcl $(call eco_folder,$(1))/$(FLOW_BUILD)/5_eco.odb $(FLOW_SDC))
	/usr/bin/time -f "eco_extract $(1): %e s" -a -o $(FLOW_LOGS)/times.txt \
	  bash -c "cd $(call eco_folder,$(1)) && $$(FLOW_OPENROAD) flow/eco_extract.tcl" > $(FLOW_LOGS)/eco_extract_$(1).log 2>&1 \
	  || { tail -40 $(FLOW_LOGS)/eco_extract_$(1).log; exit 1; }

$(call eco_folder,$(1))/$(FLOW_BUILD)/5_eco_setup.odb: $$(call flow_stamp,flow/$(3).tcl flow/common.tcl flow/route_guides.tcl \
    $(call eco_folder,$(1))/$(FLOW_BUILD)/5_eco.odb $(call eco_folder,$(1))/$(FLOW_BUILD)/5_eco.spef $(FLOW_SDC))
	/usr/bin/time -f "$(3) $(1): %e s" -a -o $(FLOW_LOGS)/times.txt \
	  bash -c "cd $(call eco_folder,$(1)) && $$(FLOW_OPENROAD) flow/$(3).tcl" > $(FLOW_LOGS)/$(3)_$(1).log 2>&1 \
	  || { tail -40 $(FLOW_LOGS)/$(3)_$(1).log; exit 1; }

$(call eco_folder,$(1))/$(FLOW_BUILD)/5_eco_route.odb: $$(call flow_stamp,flow/eco_route.tcl flow/common.tcl flow/corners.tcl \
    $(call eco_folder,$(1))/$(FLOW_BUILD)/5_eco.odb $(call eco_folder,$(1))/$(FLOW_BUILD)/5_eco_setup.odb \
    $(call eco_folder,$(1))/$(FLOW_BUILD)/5_eco.spef $(FLOW_SDC))
	$$(call eco_route_sessions,$(call eco_folder,$(1)),eco_route_round_$(1))

$(call eco_folder,$(1))/$(FLOW_BUILD)/5_eco.spef $(call eco_folder,$(1))/$(FLOW_BUILD)/5_eco_setup.odb \
  $(call eco_folder,$(1))/$(FLOW_BUILD)/5_eco_route.odb: private FLOW_THREADS = $(ROUTE_THREADS)
endef

$(eval $(call eco_round,2,$(FLOW_BUILD)/5_eco_route.odb,eco_setup_round))

# The third round starts with clock skew at the worst capture registers
# (flow/eco_setup_skew.tcl).
$(eval $(call eco_round,3,$(call eco_folder,2)/$(FLOW_BUILD)/5_eco_route.odb,eco_setup_skew))

# Nets that the last round left without a wire are routed on their own
# (flow/eco_open_nets.tcl), and the final stage reads the result.
ECO_LAST = $(call eco_folder,3)/$(FLOW_BUILD)/5_eco_route.odb
$(FLOW_BUILD)/5_eco_last.odb: $(call flow_stamp,$(ECO_LAST))
	cp $(ECO_LAST) $@

$(eval $(call flow_stage,5_eco_round.odb,eco_open_nets,$(FLOW_BUILD)/5_eco_last.odb))
$(FLOW_BUILD)/5_eco_round.odb: private FLOW_THREADS = $(ROUTE_THREADS)

$(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/5_eco_setup.odb \
  $(FLOW_BUILD)/5_eco_route.odb: private FLOW_THREADS = $(ROUTE_THREADS)

# GDS
# The platform's KLayout technology carries the layer map, and its LEF
# paths count from the DEF's folder. The SRAMs are abstracts without
# layout, so their cells stay empty.
FLOW_KLAYOUT_TECH = $(FLOW_BUILD)/klayout.lyt
FLOW_GDS_LIBS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/6_final.gds: $(call flow_stamp,$(FLOW_BUILD)/6_final.odb)
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_BUILD)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(FLOW_KLAYOUT_TECH) --reference-dir $(FLOW_BUILD) \
	  --lef-files $(FLOW_BUILD)/klayout_tech.lef $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach master,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=frontage_ipf -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(FLOW_GDS_LIBS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_KLAYOUT_TECH) \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/gds.log; rm -f $@; exit 1; }

$(FLOW_BUILD)/bump_sources.toml: $(call flow_stamp,flow/bump_sources.tcl $(FLOW_BUILD)/2_pdn.odb)
	$(FLOW_OPENROAD) flow/bump_sources.tcl > $(FLOW_LOGS)/bump_sources.log 2>&1 || { tail -40 $(FLOW_LOGS)/bump_sources.log; exit 1; }

$(FLOW_BUILD)/3_place.png: $(call flow_stamp,flow/snapshot.py $(FLOW_BUILD)/3_place.odb)
	klayout -zz -r flow/snapshot.py -rd def_file=$(FLOW_BUILD)/3_place.def -rd png_file=$@

# Unit map of the final database, small enough to go into runs/ as it is
$(FLOW_BUILD)/6_final.png: $(call flow_stamp,flow/snapshot.py $(FLOW_BUILD)/6_final.odb)
	@mkdir -p $(FLOW_LOGS)
	klayout -zz -r flow/snapshot.py -rd def_file=$(FLOW_BUILD)/6_final.def -rd png_file=$@ -rd units=1 \
	  > $(FLOW_LOGS)/final_picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/final_picture.log; exit 1; }
	grep " cells$$" $(FLOW_LOGS)/final_picture.log

# Routed wires of M4 to M7; a copy in runs/ is reduced to 600 x 400 pixels
# and 64 colours (convert -resize 600x400 -colors 64).
$(FLOW_BUILD)/6_final_wires.png: $(call flow_stamp,flow/snapshot.py $(FLOW_BUILD)/6_final.odb)
	klayout -zz -r flow/snapshot.py -rd def_file=$(FLOW_BUILD)/6_final.def -rd png_file=$@ -rd wires=1

.PHONY: synth floorplan scan pdn bump-sources place cts global-route route eco eco-route eco-round final gds final-picture final-wires-picture
synth: $(FLOW_NETLIST)
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/2_scan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb $(FLOW_BUILD)/bump_sources.toml
bump-sources: $(FLOW_BUILD)/bump_sources.toml
place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/3_place.png
cts: $(FLOW_BUILD)/4_cts.odb
global-route: $(FLOW_BUILD)/5_grt.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_eco.odb
eco-route: $(FLOW_BUILD)/5_eco_route.odb
eco-round: $(FLOW_BUILD)/5_eco_round.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
final-picture: $(FLOW_BUILD)/6_final.png
final-wires-picture: $(FLOW_BUILD)/6_final_wires.png

# Placement check
.PHONY: check-placed check-placed-bad
check-placed: $(FLOW_BUILD)/3_place.odb
	$(FLOW_OPENROAD) scripts/check_placed.tcl

FLOW_BAD_CASES = $(basename $(notdir $(wildcard tests/cases/placed_check/*.tcl)))

# Each case spoils a copy of the placed database or of the settings, and
# passes only when the check fails on the check named in its first line.
check-placed-bad: $(FLOW_BUILD)/3_place.odb
	@rm -rf $(FLOW_BUILD)/placed_check
	@mkdir -p $(FLOW_BUILD)/placed_check
	@test -n "$(FLOW_BAD_CASES)" || { echo "no bad cases in tests/cases/placed_check"; exit 1; }
	@for case in $(FLOW_BAD_CASES); do \
	  expected=$$(sed -n '1s/^# expect: //p' tests/cases/placed_check/$$case.tcl); \
	  log=$(FLOW_BUILD)/placed_check/$$case.log; \
	  test -n "$$expected" || { echo "$$case: no expected check"; exit 1; }; \
	  $(FLOW_OPENROAD) tests/cases/placed_check/$$case.tcl > $$log 2>&1 || { echo "$$case: case did not build"; tail -5 $$log; exit 1; }; \
	  settings=$$(cat $(FLOW_BUILD)/placed_check/$$case.settings 2>/dev/null); \
	  if PLACED_DB=$(FLOW_BUILD)/placed_check/$$case.odb PLACED_SETTINGS="$$settings" \
	      $(FLOW_OPENROAD) scripts/check_placed.tcl >> $$log 2>&1; then \
	    echo "$$case: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$expected:" $$log || { echo "$$case: failed, but not on $$expected"; tail -12 $$log; exit 1; }; \
	  grep "^FAIL" $$log | sed "s/^/$$case: /"; \
	done

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)

# Clock arrival by group at SS on a database of the tree stage or later
CLOCK_DB ?= $(FLOW_BUILD)/4_cts.odb

.PHONY: clock-report
clock-report:
	CLOCK_DB=$(CLOCK_DB) $(FLOW_OPENROAD) flow/clock_report.tcl

# Failing setup endpoints at SS by launching and capturing register
CLASS_DB ?= $(FLOW_BUILD)/4_cts.odb
CLASS_PARASITICS ?= placement

.PHONY: setup-classes
setup-classes:
	CLASS_DB=$(CLASS_DB) CLASS_PARASITICS=$(CLASS_PARASITICS) CLASS_OUT=$(FLOW_BUILD)/reports/setup_classes.rpt \
	  $(FLOW_OPENROAD) scripts/setup_classes.tcl

# Extracted against estimated wire capacitance on the final database
.PHONY: wire-ratio
wire-ratio: $(FLOW_BUILD)/6_final.odb
	$(FLOW_OPENROAD) flow/wire_capacitance_ratio.tcl > $(FLOW_LOGS)/wire_ratio.log 2>&1 || { tail -20 $(FLOW_LOGS)/wire_ratio.log; exit 1; }
	cat $(FLOW_BUILD)/reports/wire_capacitance_ratio.rpt
