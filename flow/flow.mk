FLOW_TOP     ?= csa
FLOW_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC     ?= constraints/csa_func.sdc
FLOW_COMMON  := flow/libs.tcl flow/setup.tcl
OPENROAD     := openroad -no_init -exit

export FLOW_TOP FLOW_SOURCES FLOW_SDC
export FLOW_DIR     = $(FLOW)
export FLOW_THREADS = $(THREADS)

# each stage logs to its own file and prints its time and the log's end on failure
define run_stage
	@mkdir -p $(FLOW)
	@start=$$(date +%s); \
	if $(2) > $(FLOW)/$(1).log 2>&1; then \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -30 $(FLOW)/$(1).log; echo "$(1): failed, see $(FLOW)/$(1).log"; exit 1; \
	fi
endef

.PHONY: synth floorplan pdn place cts_trial flow-check

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
place: $(FLOW)/4_place.odb $(FLOW)/4_place_func_paths.txt $(FLOW)/4_place_capture_paths.txt
cts_trial: $(FLOW)/5_cts_trial.odb $(FLOW)/5_clocks_func.txt $(FLOW)/5_clocks_capture.txt

# the flow through global placement, with its checks of constraints, macros and supplies
flow-check: $(FLOW)/4_1_global.odb

$(FLOW)/1_synth.v: flow/synth.tcl flow/libs.tcl $(FLOW_SOURCES)
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)
	@cat $(FLOW)/synth_cells.txt

$(FLOW)/2_floorplan.odb: $(FLOW)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) constraints/csa_func.sdc constraints/csa_common.sdc
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)
	@grep '^floorplan:' $(FLOW)/2_floorplan.log

$(FLOW)/3_pdn.odb: $(FLOW)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call run_stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW)/4_1_global.odb: $(FLOW)/3_pdn.odb flow/place.tcl flow/checks.tcl $(FLOW_COMMON)
	$(call run_stage,4_1_global,FLOW_STOP=global $(OPENROAD) flow/place.tcl)

$(FLOW)/4_place.odb: $(FLOW)/3_pdn.odb flow/place.tcl flow/checks.tcl $(FLOW_COMMON)
	$(call run_stage,4_place,$(OPENROAD) flow/place.tcl)

$(FLOW)/4_place_%_paths.txt: $(FLOW)/4_place.odb flow/report_timing.tcl constraints/csa_%.sdc constraints/csa_common.sdc
	$(call run_stage,4_place_$*,FLOW_SDC=constraints/csa_$*.sdc $(OPENROAD) flow/report_timing.tcl)
	@head -2 $@

$(FLOW)/5_cts_trial.odb: $(FLOW)/4_place.odb flow/cts_trial.tcl $(FLOW_COMMON)
	$(call run_stage,5_cts_trial,$(OPENROAD) flow/cts_trial.tcl)

$(FLOW)/5_clocks_%.txt: $(FLOW)/5_cts_trial.odb flow/clock_report.tcl constraints/csa_%.sdc constraints/csa_common.sdc
	$(call run_stage,5_clocks_$*,FLOW_CORNERS="slow typical fast" FLOW_SDC=constraints/csa_$*.sdc $(OPENROAD) flow/clock_report.tcl)
	@grep 'mean arrival' $@
