SHELL   := /bin/bash
THREADS ?= 8
FLOW    ?= build/flow

export TMPDIR := /tmp

FINAL   ?= $(FLOW)/6_final.odb

.PHONY: test ci ci-bench ci-flow bench mutants coverage model occ-sim csr-sim xcheck early floorplan-check signoff layout-png layout-gds-png
.PHONY: final-checks cells-check scan-sim occ-gate-sim views clock-check

# the README's test command, also run by .ci/run
test: ci

# CI's share of the cores
# The flow through global placement is close to single-threaded, so it gets
# one core, or two from eight cores on so that the simulations run beside
# synthesis, and the bench takes the rest. The early sign-off follows on all
# cores but one, because from seven cores on it audits its three modes side by
# side instead of one after another.
CORES       ?= $(shell nproc)
FLOW_CORES   = $(shell echo $$(( $(CORES) >= 8 ? 2 : 1 )))
BENCH_CORES  = $(shell echo $$(( $(CORES) > $(FLOW_CORES) ? $(CORES) - $(FLOW_CORES) : 1 )))
EARLY_CORES  = $(shell echo $$(( $(CORES) > 1 ? $(CORES) - 1 : 1 )))
LANE_JOBS    = $(shell echo $$(( $(CORES) == 1 ? 1 : $(FLOW_CORES) + 1 )))
CHECK_JOBS   = $(shell echo $$(( $(CORES) == 1 ? 1 : 2 )))

# the bench beside the flow, then the early sign-off beside the flow's checks
# The early sign-off and the checks share one make, because two makes that
# compare the flow's stamps at once would write the same temporary files.
ci:
	@echo "ci: $(CORES) cores, bench on $(BENCH_CORES) beside the flow on $(FLOW_CORES), then the early sign-off on $(EARLY_CORES)"
	+$(MAKE) --no-print-directory --output-sync=target -j $(LANE_JOBS) ci-bench ci-flow
	+$(MAKE) --no-print-directory --output-sync=target -j $(CHECK_JOBS) early flow-check floorplan-check THREADS=$(EARLY_CORES) FLOW_THREADS=1

ci-bench:
	+$(MAKE) --no-print-directory bench THREADS=$(BENCH_CORES)

ci-flow:
	+$(MAKE) --no-print-directory synth occ-sim csr-sim xcheck
	+$(MAKE) --no-print-directory global THREADS=$(FLOW_CORES)

bench:
	signoff run signoff/csa.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci -j $(THREADS)

coverage:
	signoff run signoff/csa.toml --only coverage --out build/signoff/coverage -j $(THREADS)

model:
	$(MAKE) -C models

occ-sim:
	scripts/occ_sim.sh

csr-sim:
	scripts/csr_sim.sh

xcheck:
	scripts/xcheck.sh

# CI takes the flow through global placement, which is where its checks run
early: $(FLOW)/4_1_global.odb
	signoff run signoff/csa.toml --early $(FLOW)/4_1_global.odb --out build/signoff/early -j $(THREADS)

floorplan-check: $(FLOW)/4_1_global.odb
	CHECK_ODB=$(FLOW)/4_1_global.odb FLOW_DIR=$(FLOW) openroad -exit -no_init scripts/check_floorplan.tcl

# own checks of the final database, its netlist beside it and the parasitics
# of each corner in 6_final_<corner>.spef, estimated where that is missing
final-checks: cells-check scan-sim occ-gate-sim

cells-check: $(FINAL)
	CHECK_ODB=$(FINAL) FLOW_DIR=$(FLOW) openroad -exit -no_init scripts/check_cells.tcl

scan-sim: $(FINAL)
	scripts/scan_sim.sh $(FINAL)

occ-gate-sim: $(FINAL)
	scripts/occ_gate_sim.sh $(FINAL)

# hand-off views in build/views
views: $(FINAL) $(FINAL:.odb=.gds)
	VIEWS_THREADS=$(THREADS) scripts/views.sh $(FINAL) $(FINAL:.odb=.gds)

# insertion delay and skew of the final tree in func and capture
clock-check: $(FINAL)
	CLOCK_DB=$(FINAL) CLOCK_SPEF=$(FINAL:.odb=_slow.spef) CLOCK_THREADS=$(THREADS) openroad -no_init -exit scripts/clock_report.tcl

# every stage to GDS, the own checks and the whole sign-off
# The own checks and the views read the final database only, so they run
# beside the whole sign-off on cores of their own.
OWN_THREADS ?= 3
.PHONY: own-checks signoff-run
signoff: final
	+$(MAKE) --no-print-directory --output-sync=target -j 2 signoff-run own-checks

# -k: a failed check leaves the others to run, and the target still fails;
# -j 1: one at a time, so that the checks do not take the job slot that the
# sign-off beside them waits for (in release_13 they took both)
own-checks:
	+$(MAKE) --no-print-directory -j 1 -k occ-sim csr-sim xcheck final-checks clock-check views THREADS=$(OWN_THREADS)

# a release run adds SIGNOFF_ARGS=--record, which writes its figures to
# runs/signoff.csv; every other run is held within 2% of them
SIGNOFF_ARGS ?=
signoff-run: $(FINAL) $(FINAL:.odb=.gds)
	signoff run signoff/csa.toml -j $(THREADS) $(SIGNOFF_ARGS)

# the README's picture, drawn from the placed database by scripts/layout_png.py
layout-png: $(FLOW)/4_place.odb
	LAYOUT_DB=$(FLOW)/4_place.odb LAYOUT_BOXES=$(FLOW)/layout_boxes.txt openroad -no_init -exit scripts/layout_boxes.tcl > $(FLOW)/layout_boxes.log
	$${PYTHON_EXE:-python3} scripts/layout_png.py $(FLOW)/layout_boxes.txt doc/layout.png

# the routed layout's metal, drawn from the final GDS
layout-gds-png: $(FLOW)/6_final.gds
	$${PYTHON_EXE:-python3} scripts/gds_png.py $(FLOW)/6_final.gds doc/layout_routed.png 1200

include flow/flow.mk
