FLOW_TOP     ?= csa
FLOW_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC     ?= constraints/csa_func.sdc
FLOW_COMMON  := flow/libs.tcl flow/setup.tcl
OPENROAD     := openroad -no_init -exit

export FLOW_TOP FLOW_SOURCES FLOW_SDC
export FLOW_DIR     = $(FLOW)

# port registers held beside their pins in global placement (flow/place.tcl);
# off, because held registers cost 230 ps of setup (runs/place_10.rst)
FLOW_PORT_GUIDE ?= 0
export FLOW_PORT_GUIDE
export FLOW_THREADS = $(THREADS)

# a stage whose recipe fails leaves no output behind
.DELETE_ON_ERROR:

# Each stage runs its own copy of the scripts, because the tools read a script
# as they go and an edit during a run breaks it. Each logs to its own file and
# prints its time, and the log's end on failure.
define run_stage
	@mkdir -p $(FLOW)/scripts/$(1)
	@cp flow/*.tcl $(FLOW)/scripts/$(1)/
	@start=$$(date +%s); \
	if $(2) $(FLOW)/scripts/$(1)/$(3) > $(FLOW)/$(1).log 2>&1; then \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -30 $(FLOW)/$(1).log; echo "$(1): failed, see $(FLOW)/$(1).log"; exit 1; \
	fi
endef

# A stage depends on a stamp that holds the checksums of its inputs and the
# settings it reads. The stamp is rewritten only when these change, so that a
# checkout with new file dates reuses the stages already built.
define stamp
	@mkdir -p $(FLOW)
	@{ md5sum $(filter-out FORCE,$^); echo "top $(FLOW_TOP) constraints $(FLOW_SDC)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan pdn global place cts cts_trial grt route eco final flow-check FORCE

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
global: $(FLOW)/4_1_global.odb
place: $(FLOW)/4_place.odb $(FLOW)/4_place_func_paths.txt $(FLOW)/4_place_capture_paths.txt
cts: $(FLOW)/5_cts.odb
grt: $(FLOW)/5_1_grt.odb
route: $(FLOW)/5_2_route.odb
eco: $(FLOW)/5_3_eco.odb
final: $(FLOW)/6_final.odb $(FLOW)/6_final.gds $(FLOW)/6_final_slow.spef
cts_trial: $(FLOW)/5_cts_trial.odb $(FLOW)/5_clocks_func.txt $(FLOW)/5_clocks_capture.txt

# the flow through global placement, whose own checks read the func
# constraints, with those of the test modes checked beside it
flow-check: $(FLOW)/4_1_global.odb $(FLOW)/4_1_check_shift.txt $(FLOW)/4_1_check_capture.txt

# synthesis
$(FLOW)/1_synth.inputs: flow/synth.tcl flow/libs.tcl $(FLOW_SOURCES) FORCE
	$(stamp)

$(FLOW)/1_synth.v: $(FLOW)/1_synth.inputs
	$(call run_stage,1_synth,yosys -c,synth.tcl)
	@cat $(FLOW)/synth_cells.txt

# floorplan with the scan swap, and the power grid
$(FLOW)/2_floorplan.inputs: $(FLOW)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/scan_common.tcl $(FLOW_COMMON) $(FLOW_SDC) constraints/csa_common.sdc FORCE
	$(stamp)

$(FLOW)/2_floorplan.odb: $(FLOW)/2_floorplan.inputs
	$(call run_stage,2_floorplan,$(OPENROAD),floorplan.tcl)
	@grep '^floorplan:' $(FLOW)/2_floorplan.log

$(FLOW)/3_pdn.inputs: $(FLOW)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/3_pdn.odb: $(FLOW)/3_pdn.inputs
	$(call run_stage,3_pdn,$(OPENROAD),pdn.tcl)

# global placement with the scan chains stitched, and each mode's checks on it
$(FLOW)/4_1_global.inputs: $(FLOW)/3_pdn.odb flow/place.tcl flow/checks.tcl flow/scan_stitch.tcl flow/scan_common.tcl $(FLOW_COMMON) $(FLOW_SDC) constraints/csa_common.sdc FORCE
	$(stamp)

$(FLOW)/4_1_global.odb: $(FLOW)/4_1_global.inputs
	$(call run_stage,4_1_global,$(OPENROAD),place.tcl)
	@grep '^scan_stitch: [0-9]' $(FLOW)/4_1_global.log

$(FLOW)/4_1_check_%.inputs: $(FLOW)/4_1_global.odb flow/check.tcl flow/checks.tcl $(FLOW_COMMON) constraints/csa_%.sdc constraints/csa_common.sdc FORCE
	$(stamp)

$(FLOW)/4_1_check_%.txt: $(FLOW)/4_1_check_%.inputs
	$(call run_stage,4_1_check_$*,FLOW_SDC=constraints/csa_$*.sdc $(OPENROAD),check.tcl)

# electrical repair, timing-driven placement and legalization
$(FLOW)/4_2_resized.inputs: $(FLOW)/4_1_global.odb flow/resize.tcl flow/location_tree.tcl $(FLOW_COMMON) $(FLOW_SDC) constraints/csa_common.sdc FORCE
	$(stamp)

$(FLOW)/4_2_resized.odb: $(FLOW)/4_2_resized.inputs
	$(call run_stage,4_2_resized,$(OPENROAD),resize.tcl)
	@grep '^resize:' $(FLOW)/4_2_resized.log

# timing repair
$(FLOW)/4_place.inputs: $(FLOW)/4_2_resized.odb flow/repair_timing.tcl $(FLOW_COMMON) $(FLOW_SDC) constraints/csa_common.sdc FORCE
	$(stamp)

$(FLOW)/4_place.odb: $(FLOW)/4_place.inputs
	$(call run_stage,4_place,$(OPENROAD),repair_timing.tcl)
	@grep '^repair_timing:' $(FLOW)/4_place.log

$(FLOW)/4_place_%.inputs: $(FLOW)/4_place.odb flow/report_timing.tcl $(FLOW_COMMON) constraints/csa_%.sdc constraints/csa_common.sdc FORCE
	$(stamp)

$(FLOW)/4_place_%_paths.txt: $(FLOW)/4_place_%.inputs
	$(call run_stage,4_place_$*,FLOW_SDC=constraints/csa_$*.sdc $(OPENROAD),report_timing.tcl)
	@head -5 $@

# clock tree
$(FLOW)/5_cts.inputs: $(FLOW)/4_place.odb flow/cts.tcl flow/location_tree.tcl $(FLOW_COMMON) $(FLOW_SDC) constraints/csa_common.sdc FORCE
	$(stamp)

$(FLOW)/5_cts.odb: $(FLOW)/5_cts.inputs
	$(call run_stage,5_cts,$(OPENROAD),cts.tcl)

# global route with repair on its parasitics, then detailed route
$(FLOW)/5_1_grt.inputs: $(FLOW)/5_cts.odb flow/global_route.tcl flow/rail_vias.tcl $(FLOW)/cell_v1.txt $(FLOW_COMMON) $(FLOW_SDC) constraints/csa_common.sdc constraints/csa_shift.sdc constraints/csa_capture.sdc FORCE
	$(stamp)

# V1 cuts near the kit cells' edges, from their layouts (flow/cell_v1.py)
$(FLOW)/cell_v1.txt: flow/cell_v1.py
	@mkdir -p $(FLOW)
	$(PYTHON_EXE) flow/cell_v1.py $@ $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds \
	  $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW)/5_1_grt.odb: $(FLOW)/5_1_grt.inputs
	$(call run_stage,5_1_grt,$(OPENROAD),global_route.tcl)
	@grep '^global_route:' $(FLOW)/5_1_grt.log

$(FLOW)/5_2_route.inputs: $(FLOW)/5_1_grt.odb flow/detail_route.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/5_2_route.odb: $(FLOW)/5_2_route.inputs
	$(call run_stage,5_2_route,$(OPENROAD),detail_route.tcl)
	@grep -E 'DRT-0199|DRT-0198|violations' $(FLOW)/5_2_route.log | tail -2

# parasitics of the routed database, extracted apart from the repair
$(FLOW)/5_3_extract.inputs: $(FLOW)/5_2_route.odb flow/eco_extract.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/5_3_eco_start.spef: $(FLOW)/5_3_extract.inputs
	$(call run_stage,5_3_extract,$(OPENROAD),eco_extract.tcl)

# threshold voltage swaps for timing and slew on the extracted routing
$(FLOW)/5_3_eco.inputs: $(FLOW)/5_2_route.odb $(FLOW)/5_3_eco_start.spef flow/eco.tcl flow/checks.tcl flow/rail_vias.tcl $(FLOW)/cell_v1.txt $(FLOW_COMMON) $(FLOW_SDC) constraints/csa_common.sdc constraints/csa_shift.sdc constraints/csa_capture.sdc FORCE
	$(stamp)

$(FLOW)/5_3_eco.odb: $(FLOW)/5_3_eco.inputs
	$(call run_stage,5_3_eco,$(OPENROAD),eco.tcl)
	@grep '^eco:' $(FLOW)/5_3_eco.log

# fill, the final database, and its GDS merged with the cells' layouts;
# the two macros have no layout of their own
$(FLOW)/6_final.inputs: $(FLOW)/5_3_eco.odb flow/final.tcl flow/checks.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/6_final.odb: $(FLOW)/6_final.inputs
	$(call run_stage,6_final,$(OPENROAD),final.tcl)

ASAP7 := $(FLOW_HOME)/platforms/asap7
$(FLOW)/6_final.gds: $(FLOW)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(FLOW)/klayout.lyt --reference-dir $(FLOW) \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
	  $(ASAP7)/lef/fakeregfile_128x64.lef $(ASAP7)/lef/fakeram_256x64.lef
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(FLOW_TOP) -rd in_def=$(FLOW)/6_final.def \
	  -rd in_files="$(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file= -rd out_file=$(FLOW)/6_final.part.gds -rd tech_file=$(FLOW)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW)/6_gds.log 2>&1 || { tail -20 $(FLOW)/6_gds.log; exit 1; }
	mv $(FLOW)/6_final.part.gds $@

# parasitics of the final database for the own checks and the views
$(FLOW)/6_final_slow.spef: $(FLOW)/6_final.odb flow/extract.tcl
	$(call run_stage,6_extract,$(OPENROAD),extract.tcl)

# trial clock tree of the stock builder
$(FLOW)/5_cts_trial.inputs: $(FLOW)/4_place.odb flow/cts_trial.tcl $(FLOW_COMMON) $(FLOW_SDC) constraints/csa_common.sdc FORCE
	$(stamp)

$(FLOW)/5_cts_trial.odb: $(FLOW)/5_cts_trial.inputs
	$(call run_stage,5_cts_trial,$(OPENROAD),cts_trial.tcl)

$(FLOW)/5_clocks_%.inputs: $(FLOW)/5_cts_trial.odb flow/clock_report.tcl $(FLOW_COMMON) constraints/csa_%.sdc constraints/csa_common.sdc FORCE
	$(stamp)

$(FLOW)/5_clocks_%.txt: $(FLOW)/5_clocks_%.inputs
	$(call run_stage,5_clocks_$*,FLOW_CORNERS="slow typical fast" FLOW_SDC=constraints/csa_$*.sdc $(OPENROAD),clock_report.tcl)
	@grep 'mean arrival' $@

# stamps of pattern rules are kept for the next run
.NOTINTERMEDIATE: $(FLOW)/4_1_check_%.inputs $(FLOW)/4_place_%.inputs $(FLOW)/5_clocks_%.inputs
