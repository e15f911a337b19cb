# Hand-off views of frontage_ipf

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
