# ============================================================================
# Makefile : murrelet-pa build, checks and sign-off
# ============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec

PYTHON  ?= /usr/bin/python3
SIGNOFF ?= signoff
JOBS    ?= 4

# The flow's configurations and the own checks find the platform through the
# environment, which a clean shell leaves empty.
export FLOW_HOME ?= /opt/orfs/flow

TILE    := signoff/pa_tile.toml
TOP     := signoff/murrelet_pa.toml
RESULTS  = build/flow/$(1)/results/asap7/$(1)/base

.PHONY: help ci model-test xcheck cases function early tile-place top-synth top-floorplan
.PHONY: tile top signoff clean

help:
	@echo "make ci             checks of every landing (README, Testing)"
	@echo "make model-test     pytest of the reference model"
	@echo "make cases          regenerate tests/cases from the model"
	@echo "make xcheck         four-state simulation: no control output unknown after reset"
	@echo "make function       signoff lock, design, bench, coverage and mutants at both levels"
	@echo "make tile-place     pa_tile flow through global placement and its checks"
	@echo "make early          signoff --early on the placed tile and the top netlist"
	@echo "make top-floorplan  murrelet_pa floorplan on the placed tile's views and its floorplan check"
	@echo "make tile top       each level's flow to GDS"
	@echo "make signoff        every level from a clean build to GDS, then signoff and the own checks"
	@echo "make views          hand-off views of both levels, their manifest and read-back check"

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/gen_cases.py

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

FUNCTION := lock,design,bench,coverage,mutants

function:
	$(SIGNOFF) run $(TILE) --only $(FUNCTION) -j $(JOBS) --out build/signoff/ci/pa_tile.function
	$(SIGNOFF) run $(TOP) --only $(FUNCTION) -j $(JOBS) --out build/signoff/ci/murrelet_pa.function

xcheck:
	scripts/xcheck/run.sh --out build/xcheck

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

tile-place:
	$(MAKE) -C flow pa_tile-place

top-synth:
	$(MAKE) -C flow pa_tile-views-placed
	$(MAKE) -C flow murrelet_pa-synth PA_TILE_VIEWS=$(CURDIR)/build/flow/pa_tile/results/asap7/pa_tile/placed

tile:
	$(MAKE) -C flow pa_tile-final

top:
	$(MAKE) -C flow murrelet_pa-final

early: tile-place top-synth
	$(SIGNOFF) run $(TILE) --early $(call RESULTS,pa_tile)/3_place.odb -j $(JOBS) --out build/signoff/ci/pa_tile.early
	$(SIGNOFF) run $(TOP) --early $(call RESULTS,murrelet_pa)/1_2_yosys.v -D tile_views=build/flow/pa_tile/results/asap7/pa_tile/placed -j $(JOBS) --out build/signoff/ci/murrelet_pa.early

# The top's floorplan stage on the netlist that top-synth left, then its
# macros, keep-out, rows, pins, routing layers and grid
top-floorplan: tile-place top-synth
	$(MAKE) -C flow murrelet_pa-floorplan PA_TILE_VIEWS=$(CURDIR)/build/flow/pa_tile/results/asap7/pa_tile/placed
	openroad -python -exit scripts/check_floorplan_top.py $(call RESULTS,murrelet_pa)/2_floorplan.odb \
	  flow/murrelet_pa/config.mk floorplan

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

ci: model-test xcheck function early top-floorplan

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

TILE_VIEWS := build/flow/pa_tile/results/asap7/pa_tile/views
TILE_ODB   := build/flow/pa_tile/results/asap7/pa_tile/eco/6_final.odb
TOP_ODB    := build/flow/murrelet_pa/results/asap7/murrelet_pa/eco/6_final.odb
TOP_NETLIST := build/flow/murrelet_pa/results/asap7/murrelet_pa/eco/6_final.v
OWN        := build/own

# Every level from a clean build to GDS, then the command and the project's
# own checks. The tile's checks run while the top is built on its views;
# make -k runs every check even after one fails, and the target then fails.
# Each flow make runs with -j1, so that its steps keep their order.
signoff:
	$(MAKE) clean
	$(MAKE) -j1 signoff-tile-build
	rc=0; $(MAKE) -j2 -k signoff-tile-checks signoff-top-line || rc=1; \
	  $(MAKE) -j1 flat-timing || rc=1; exit $$rc

signoff-build: signoff-tile-build
	$(MAKE) -j1 -C flow murrelet_pa-final PA_TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS)
	$(MAKE) -j1 -C flow murrelet_pa-eco PA_TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS)

signoff-tile-build:
	$(MAKE) -j1 -C flow pa_tile-final
	$(MAKE) -j1 -C flow pa_tile-eco
	$(MAKE) -j1 -C flow pa_tile-views

signoff-tile-checks:
	$(MAKE) -j1 -k signoff-tile scan-in-loads scan-tile clock-tile tile-utilization

# The top's checks that read only the databases run beside its sign-off;
# the clock report reads the parasitics that sign-off extracts.
signoff-top-line:
	$(MAKE) -j1 -C flow murrelet_pa-final PA_TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS)
	$(MAKE) -j1 -C flow murrelet_pa-eco PA_TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS)
	rc=0; $(MAKE) -j6 -k signoff-top scan-top scan-enable xcheck-signoff channel-width slvt-share floorplan-top || rc=1; \
	  $(MAKE) -j1 clock-top || rc=1; exit $$rc

OWN_CHECKS := scan-in-loads scan-enable scan-tile scan-top xcheck-signoff flat-timing tile-utilization channel-width \
              slvt-share clock-tile clock-top floorplan-top
.PHONY: signoff-build signoff-tile-build signoff-tile-checks signoff-top-line
.PHONY: signoff-checks signoff-tile signoff-top $(OWN_CHECKS)

# Every check on an existing build.
signoff-checks: signoff-tile signoff-top $(OWN_CHECKS)

signoff-tile:
	$(SIGNOFF) run $(TILE) -j 8 --out build/signoff/pa_tile

signoff-top:
	$(SIGNOFF) run $(TOP) -j 10 --out build/signoff/murrelet_pa

scan-tile:
	$(PYTHON) scripts/scan_sim/run.py --level pa_tile --odb $(TILE_ODB) --out $(OWN)/scan_pa_tile

scan-top:
	$(PYTHON) scripts/scan_sim/run.py --level murrelet_pa --odb $(TOP_ODB) --tile-odb $(TILE_ODB) \
	  --out $(OWN)/scan_murrelet_pa

xcheck-signoff:
	scripts/xcheck/run.sh --out $(OWN)/xcheck

# Timing across the hierarchy and clock reports read the netlists and
# parasitics that sign-off extracted from each level's final layout.
SO_TILE := build/signoff/pa_tile
SO_TOP  := build/signoff/murrelet_pa

flat-timing:
	$(PYTHON) scripts/signoff_checks/flat_timing.py \
	  --top-netlist $(SO_TOP)/layout/final.v --tile-netlist $(SO_TILE)/layout/final.v \
	  --top-spef-ss $(SO_TOP)/parasitics/SS.spef --top-spef-ff $(SO_TOP)/parasitics/FF.spef \
	  --tile-spef-ss $(SO_TILE)/parasitics/SS.spef --tile-spef-ff $(SO_TILE)/parasitics/FF.spef \
	  --tile-liberty-ss $(TILE_VIEWS)/pa_tile_slow.lib --tile-liberty-ff $(TILE_VIEWS)/pa_tile_fast.lib --jobs 4

# The proof behind the top's functional-mode exception at the tiles'
# scan_in pins, read from the netlist that sign-off extracted from the tile
scan-in-loads:
	$(PYTHON) scripts/signoff_checks/scan_in_loads.py --netlist $(SO_TILE)/layout/final.v

# The proof behind the top's functional-mode exception at its own scan
# flip-flops' SI pins, read from the top's final netlist
scan-enable:
	$(PYTHON) scripts/signoff_checks/scan_enable.py --netlist $(TOP_NETLIST)

tile-utilization:
	openroad -python -exit scripts/signoff_checks/tile_utilization.py $(TILE_ODB)

channel-width:
	openroad -python -exit scripts/signoff_checks/channel_width.py $(TOP_ODB)

# The floorplan and scan targets of the placed top, held again on the final
# database with the keep-out's routed checks
floorplan-top:
	openroad -python -exit scripts/check_floorplan_top.py $(TOP_ODB) flow/murrelet_pa/config.mk routed

slvt-share:
	openroad -python -exit scripts/signoff_checks/slvt_share.py $(TILE_ODB) $(TOP_ODB)

clock-tile:
	$(PYTHON) scripts/signoff_checks/clock_report.py --level pa_tile --netlist $(SO_TILE)/layout/final.v \
	  --spef-ss $(SO_TILE)/parasitics/SS.spef --spef-ff $(SO_TILE)/parasitics/FF.spef

clock-top:
	$(PYTHON) scripts/signoff_checks/clock_report.py --level murrelet_pa --netlist $(SO_TOP)/layout/final.v \
	  --spef-ss $(SO_TOP)/parasitics/SS.spef --spef-ff $(SO_TOP)/parasitics/FF.spef \
	  --tile-liberty-ss $(TILE_VIEWS)/pa_tile_slow.lib --tile-liberty-ff $(TILE_VIEWS)/pa_tile_fast.lib

clean:
	rm -rf build/flow build/signoff

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/views.mk
