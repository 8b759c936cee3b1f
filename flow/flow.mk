# Lugano-CAL flow stages

FLOW_DIR := build/flow
FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_THREADS := 8
OPENROAD := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
YOSYS := yosys

FLOW_COMMON := flow/settings.tcl flow/load.tcl constraints/func.sdc /opt/signoff/sdc.tcl
SYNTH_INPUTS := flow/synth.tcl $(sort $(wildcard rtl/*.sv))
SYNTH_SETTINGS := rtl_files libs(SS) flop_lib macro_libs dont_use tie_high tie_low port_buffer \
  abc_script adder_map abc_period_ps abc_driver abc_load_ff
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON) $(FLOW_DIR)/1_synth.v
PDN_INPUTS := flow/pdn.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_floorplan.odb
SCAN_INPUTS := flow/scan.tcl $(FLOW_COMMON) $(FLOW_DIR)/3_pdn.odb
PLACE_INPUTS := flow/place.tcl flow/stitch.tcl $(FLOW_COMMON) $(FLOW_DIR)/4_scan.odb
CTS_INPUTS := flow/cts.tcl flow/clock_chains.tcl $(FLOW_COMMON) $(FLOW_DIR)/5_place.odb
CTS_REPAIR_INPUTS := flow/cts_repair.tcl flow/trim.tcl flow/clock_chains.tcl flow/transmit.tcl flow/transmit_lanes.tcl $(FLOW_COMMON) $(FLOW_DIR)/6_0_tree.odb
GROUTE_INPUTS := flow/groute.tcl flow/transmit.tcl $(FLOW_COMMON) $(FLOW_DIR)/6_1_cts.odb
DROUTE_INPUTS := flow/droute.tcl $(FLOW_COMMON) $(FLOW_DIR)/7_1_groute.odb
ECO_INPUTS := flow/eco.tcl flow/eco_pass.tcl flow/extract.tcl $(FLOW_COMMON) $(FLOW_DIR)/7_2_route.odb
FINAL_INPUTS := flow/final.tcl flow/extract.tcl flow/transmit.tcl flow/transmit_lanes.tcl $(FLOW_COMMON) $(FLOW_DIR)/7_3_eco.odb
GDS_INPUTS := $(FLOW_DIR)/6_final.def

.PHONY: synth floorplan pdn scan place cts groute droute eco final gds check-floorplan FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
scan: $(FLOW_DIR)/4_scan.odb
place: $(FLOW_DIR)/5_place.odb
cts: $(FLOW_DIR)/6_1_cts.odb
groute: $(FLOW_DIR)/7_1_groute.odb
droute: $(FLOW_DIR)/7_2_route.odb
eco: $(FLOW_DIR)/7_3_eco.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

# Stamp a stage with the hash of its inputs' content, of some settings' values and of the tools' versions
# The stamp is rewritten only when the hash changes, so a new date alone redoes nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo 'source flow/settings.tcl; foreach name {$(2)} {puts [set $$name]}' | tclsh; \
	  $(OPENROAD) -version 2>/dev/null; $(YOSYS) -V; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(basename $(@F)) inputs changed"; fi
endef

# Run a stage's tool with its log, print the log's end on failure, and report the time
define run_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	if $(2) > $(FLOW_LOGS)/$(1).log 2>&1; then \
	  echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -40 $(FLOW_LOGS)/$(1).log; echo "flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; \
	fi
endef

# Synthesis reads only some settings, so the floorplan's do not redo it
$(FLOW_DIR)/synth.stamp: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))
$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))
$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$(PDN_INPUTS))
$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$(SCAN_INPUTS))
$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/4_scan.odb FORCE
	$(call content_stamp,$(PLACE_INPUTS))
$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/5_place.odb FORCE
	$(call content_stamp,$(CTS_INPUTS))
$(FLOW_DIR)/cts_repair.stamp: $(FLOW_DIR)/6_0_tree.odb FORCE
	$(call content_stamp,$(CTS_REPAIR_INPUTS))
$(FLOW_DIR)/groute.stamp: $(FLOW_DIR)/6_1_cts.odb FORCE
	$(call content_stamp,$(GROUTE_INPUTS))
$(FLOW_DIR)/droute.stamp: $(FLOW_DIR)/7_1_groute.odb FORCE
	$(call content_stamp,$(DROUTE_INPUTS))
$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/7_2_route.odb FORCE
	$(call content_stamp,$(ECO_INPUTS))
$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/7_3_eco.odb FORCE
	$(call content_stamp,$(FINAL_INPUTS))
$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/6_final.odb FORCE
	$(call content_stamp,$(GDS_INPUTS))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.stamp
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)
	@grep -A3 "cells$$" $(FLOW_DIR)/reports/synth_stat.txt | head -1

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)
	@grep "^Floorplan:" $(FLOW_LOGS)/floorplan.log

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/scan.stamp
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)
	@grep "^Scan:" $(FLOW_LOGS)/scan.log

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/place.stamp
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)
	@grep "^Scan:" $(FLOW_LOGS)/place.log
	@grep -E "repair|worst slack|tns" $(FLOW_DIR)/reports/place_timing.txt

$(FLOW_DIR)/6_0_tree.odb: $(FLOW_DIR)/cts.stamp
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)
	@grep -E "CTS-00(10|11)" $(FLOW_LOGS)/cts.log

$(FLOW_DIR)/6_1_cts.odb: $(FLOW_DIR)/cts_repair.stamp
	$(call run_stage,cts_repair,$(OPENROAD) flow/cts_repair.tcl)
	@grep -E "repair|worst slack|tns" $(FLOW_DIR)/reports/cts_timing.txt
	@grep -E "^transmit" $(FLOW_DIR)/reports/cts_transmit.txt

$(FLOW_DIR)/7_1_groute.odb: $(FLOW_DIR)/groute.stamp
	$(call run_stage,groute,$(OPENROAD) flow/groute.tcl)
	@grep -E "repair|worst slack|tns" $(FLOW_DIR)/reports/groute_timing.txt

$(FLOW_DIR)/7_2_route.odb: $(FLOW_DIR)/droute.stamp
	$(call run_stage,droute,$(OPENROAD) flow/droute.tcl)
	@grep -E "Total number of violations" $(FLOW_LOGS)/droute.log | tail -1

$(FLOW_DIR)/7_3_eco.odb: $(FLOW_DIR)/eco.stamp
	$(call run_stage,eco,$(OPENROAD) flow/eco.tcl)
	@grep -E "^ECO (setup|hold): (round|[0-9]+ (cells|endpoints))" $(FLOW_LOGS)/eco.log

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.stamp
	$(call run_stage,final,$(OPENROAD) flow/final.tcl)
	@grep -E "worst slack|tns" $(FLOW_DIR)/reports/final_timing.txt
	@grep -E "^transmit" $(FLOW_DIR)/reports/final_transmit.txt

# Files written beside a stage's database
$(FLOW_DIR)/5_place.v: $(FLOW_DIR)/5_place.odb
	@test -f $@
$(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb
	@test -f $@

# Stream the layout with the cells' drawn views
# KLayout finds the LEFs relative to the DEF's folder. The memories have no drawn view in the platform,
# so their cells stay empty in the GDS.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_OBJECTS := $(FLOW_DIR)/objects
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/gds.stamp
	@mkdir -p $(GDS_OBJECTS)
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(GDS_OBJECTS)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(GDS_OBJECTS)/klayout.lyt --reference-dir $(FLOW_DIR) --lef-files $(GDS_OBJECTS)/klayout_tech.lef \
	  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
	$(call run_stage,gds,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=lugano_cal \
	  -rd in_def=$(FLOW_DIR)/6_final.def -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd tech_file=$(GDS_OBJECTS)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)
	@grep -E "ERROR|WARNING" $(FLOW_LOGS)/gds.log | head

check-floorplan: $(CHECK_ODB)
	openroad -python scripts/check_floorplan.py $(CHECK_ODB)
