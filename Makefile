# Write-combining cache

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := help

# Thread count
# Runs repeat exactly only at a fixed count, so it is pinned here.
NUM_CORES ?= 6
# The top's detailed routing took about 45 minutes a pass at 4 threads in top-route-1, so its
# stages run at 8, a count that stays fixed so that its runs repeat.
TOP_CORES ?= 8

# Flow settings shared by both levels
# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS after reading the design's
# settings, so the list is given on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
STAGE = flow/common/run_stage.sh
FLOW_ARGS = NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

SLICE_RESULTS := build/flow/wcc_slice/results/asap7/wcc_slice/base
TOP_RESULTS := build/flow/wcc_top/results/asap7/wcc_top/base
.PHONY: help
help:
	@echo "make ci             what continuous integration runs (the test command)"
	@echo "make bench          testbench on the RTL at both levels"
	@echo "make model          reference model self-check and the two Murphi models"
	@echo "make mutant-proofs  formal proofs that the mutant survivors change no port"
	@echo "make slice-gpl      slice through global placement"
	@echo "make slice-place    slice through placement, with its checks and picture"
	@echo "make slice-views    slice abstract and timing views for the top"
	@echo "make top-place      top through placement on the slice abstract"
	@echo "make slice-final    slice to GDS"
	@echo "make top-final      top to GDS on the routed slice's views"
	@echo "make views          hand-off views of both levels in build/handoff"
	@echo "make reports        hand-off timing and IR excerpts and the Vt census from the last sign-off runs"
	@echo "make signoff        rebuild both levels to GDS, sign off, and run the project's checks"
	@echo "make scan-sim       scan shift simulation through every chain of both final netlists"
	@echo "make flat-timing    flat timing of both levels in both modes at SS and FF"
	@echo "make clock-latency  mclk insertion delay and skew across both levels"
	@echo "make xcheck         four-state simulation of the RTL after reset"
	@echo "make cdc-sim        clock crossings of wcc_top with metastable synchronizer models (CDC_ARGS for options)"
	@echo "make reset-check    reset pins reach only their synchronizers, and no flop resets asynchronously"

# Run-time platform without SLVT
.PHONY: platform
platform:
	flow/platform/make_platform.sh

# Testbench, design rules and locked limits
.PHONY: bench
bench:
	signoff run signoff/wcc_top.toml --only lock,design,bench --out build/signoff/bench-top
	signoff run signoff/wcc_slice.toml --only lock,design,bench --out build/signoff/bench-slice

.PHONY: mutants
mutants:
	signoff run signoff/wcc_top.toml --only lock,design,bench,mutants --out build/signoff/mutants-top

.PHONY: mutant-proofs
mutant-proofs:
	scripts/mutant_proofs.sh

.PHONY: model
model:
	model/run_models.sh

# Slice flow
.PHONY: slice-synth slice-gpl slice-place slice-cts slice-route slice-final
slice-synth: platform
	$(STAGE) wcc_slice synth $(FLOW_ARGS)
slice-gpl: platform
	$(STAGE) wcc_slice gpl $(FLOW_ARGS)
slice-place: platform
	$(STAGE) wcc_slice place $(FLOW_ARGS)
	$(MAKE) slice-place-checks
slice-cts: platform
	$(STAGE) wcc_slice cts $(FLOW_ARGS)
slice-route: platform
	$(STAGE) wcc_slice route $(FLOW_ARGS)
slice-final: platform
	$(STAGE) wcc_slice finish $(FLOW_ARGS)

.PHONY: slice-place-checks
slice-place-checks:
	WCC_REPORT=$(CURDIR)/build/flow/wcc_slice/place_figures.txt \
	  make -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/wcc_slice/config.mk $(FLOW_ARGS) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/place_report.tcl RUN_LOG_NAME_STEM=place_report run > build/flow/wcc_slice/place_report.log 2>&1
	cat build/flow/wcc_slice/place_figures.txt
	python3 scripts/vt_census.py $(SLICE_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py $(SLICE_RESULTS)/3_place.odb --targets flow/wcc_slice/floorplan_targets.toml --config flow/wcc_slice/config.mk
	flow/common/layout_picture.sh $(SLICE_RESULTS)/3_place.odb build/pictures/wcc_slice_place.png

# Slice views for the top, from the placed slice or from the routed one
.PHONY: slice-views slice-views-final
slice-views:
	flow/wcc_slice/views.sh $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/3_place.sdc pre-tree
slice-views-final: slice-final
	flow/wcc_slice/views.sh $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.sdc \
	  $(SLICE_RESULTS)/6_final.spef $(SLICE_RESULTS)/6_final.gds
	flow/common/layout_picture.sh $(SLICE_RESULTS)/6_final.odb build/pictures/wcc_slice_final.png

# Top flow on the slice views
.PHONY: top-synth top-place
top-synth: platform
	$(STAGE) wcc_top synth NUM_CORES=$(TOP_CORES)
top-place: platform
	$(STAGE) wcc_top place NUM_CORES=$(TOP_CORES)
	$(MAKE) top-place-checks

.PHONY: top-cts top-route top-final
top-cts: platform
	$(STAGE) wcc_top cts NUM_CORES=$(TOP_CORES)
top-route: platform
	$(STAGE) wcc_top route NUM_CORES=$(TOP_CORES)
top-final: platform
	$(STAGE) wcc_top finish NUM_CORES=$(TOP_CORES)
	flow/common/layout_picture.sh $(TOP_RESULTS)/6_final.odb build/pictures/wcc_top_final.png

# Bump feed points for the top's IR drop, from its power grid
.PHONY: top-power-sources
top-power-sources:
	WCC_SOURCES_FILE=$(CURDIR)/signoff/wcc_top.sources.toml \
	  make -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/wcc_top/config.mk NUM_CORES=$(TOP_CORES) \
	  RUN_SCRIPT=$(CURDIR)/flow/wcc_top/power_sources.tcl RUN_LOG_NAME_STEM=power_sources run > build/flow/wcc_top/power_sources.log 2>&1
	grep "^power sources:" build/flow/wcc_top/power_sources.log

.PHONY: top-place-checks
top-place-checks:
	make -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/wcc_top/config.mk NUM_CORES=$(TOP_CORES) \
	  RUN_SCRIPT=$(CURDIR)/flow/wcc_top/place_report.tcl RUN_LOG_NAME_STEM=place_report run > build/flow/wcc_top/place_report.log 2>&1
	grep "^report:" build/flow/wcc_top/place_report.log
	python3 scripts/vt_census.py $(TOP_RESULTS)/3_place.odb
	flow/common/layout_picture.sh $(TOP_RESULTS)/3_place.odb build/pictures/wcc_top_place.png

# Early sign-off on the placed slice and on the top's netlist
.PHONY: early
early:
	signoff run signoff/wcc_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/signoff/early-slice
	signoff run signoff/wcc_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early-top

# Hand-off views of both levels
.PHONY: views
views: slice-views-final top-final
	scripts/handoff.sh

# Hand-off reports and Vt census from the last sign-off runs of both levels
# The layout names label the excerpts; give the runs' names from runs/runs.rst.
SLICE_LAYOUT ?= slice-route-9
TOP_LAYOUT ?= top-route-22
.PHONY: reports
reports:
	python3 scripts/handoff_reports.py build/signoff/wcc_slice --layout $(SLICE_LAYOUT) --excerpt runs/wcc_slice_reports.rst
	python3 scripts/handoff_reports.py build/signoff/wcc_top --layout $(TOP_LAYOUT) --excerpt runs/wcc_top_reports.rst
	python3 scripts/vt_census.py --detail --rst runs/vt_census.rst $(SLICE_RESULTS)/1_2_yosys.v \
	  $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/6_final.odb

# The project's own checks on the final layouts
.PHONY: scan-sim flat-timing clock-latency xcheck cdc-sim reset-check
scan-sim:
	scripts/scan_shift.sh wcc_slice $(SLICE_RESULTS)/6_final.v
	scripts/scan_shift.sh wcc_top $(TOP_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.v
flat-timing:
	scripts/flat_timing.sh
clock-latency:
	scripts/clock_latency.sh
xcheck:
	scripts/xcheck.sh
# A long run outside CI, for example: make cdc-sim CDC_ARGS="-n 50 -j 12"
CDC_ARGS ?=
cdc-sim:
	scripts/cdc_sim.sh $(CDC_ARGS)
reset-check:
	scripts/reset_check.sh

# Full rebuild and sign-off of both levels, with the project's own checks
.PHONY: signoff signoff-slice signoff-top
signoff:
	scripts/signoff_all.sh
signoff-slice:
	signoff run signoff/wcc_slice.toml --out build/signoff/wcc_slice
signoff-top:
	signoff run signoff/wcc_top.toml --out build/signoff/wcc_top

# Continuous integration
.PHONY: ci
ci:
	scripts/ci.sh
