# ============================================================================
# Makefile : ORFS flow stages of every level
# ============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec

THIS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT  := $(abspath $(dir $(THIS_MAKEFILE))/..)
export FLOW_HOME ?= /opt/orfs/flow
BUILD_ROOT    := $(PROJECT_ROOT)/build/flow
OPENROAD      ?= openroad

# A fixed thread count for each level, so that a run repeats on any machine.
# In make signoff the tile is built alone and its detailed route is most of
# its time, so it takes 12 of the 15 cores. The top's routing and ECO start
# after the tile's checks have ended, so the top takes 14.
NUM_CORES         := 8
pa_tile_CORES     := 12
murrelet_pa_CORES := 14

# The platform's list bars SDF* and ICG*, which scan and clock gating need,
# and leaves DFFHQx4, which has no scan twin. Given here on make's command
# line, since the platform overwrites the variable.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

.PHONY: help
help:
	@echo "make LEVEL-STAGE, with LEVEL pa_tile and STAGE one of"
	@echo "  synth floorplan place cts grt route final   flow up to that stage"
	@echo "  check                                       checks of the placed database"
	@echo "  image                                       picture of the placed database"
	@echo "  clean                                       remove the level's build folder"

# ----------------------------------------------------------------------------
# ORFS on one level
# ----------------------------------------------------------------------------

# $(call orfs,LEVEL,TARGETS,CELLS[,ENVIRONMENT]): ORFS on LEVEL's config.mk
# in its build folder, with CELLS barred besides the common list
orfs = mkdir -p $(BUILD_ROOT)/$(1) && \
  $(4) $(MAKE) --no-print-directory -C $(BUILD_ROOT)/$(1) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
    WORK_HOME=$(BUILD_ROOT)/$(1) FLOW_VARIANT=base NUM_CORES=$(or $($(1)_CORES),$(NUM_CORES)) \
    DONT_USE_CELLS='$(strip $(DONT_USE_CELLS) $(3))' $(2)

results = $(BUILD_ROOT)/$(1)/results/asap7/$(1)/base

# Checks time out after ten minutes, which fails them.
CHECK_TIMEOUT := timeout 600

# $(call check_place,LEVEL,MODE,CELLS): constraint, macro and supply checks
check_place = $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/check_place.tcl \
  RUN_LOG_NAME_STEM=3_check_$(2),$(3),CHECK_DATABASE=$(call results,$(1))/3_place.odb SIGNOFF_MODE=$(2) $(CHECK_TIMEOUT))

# $(call check_floorplan,LEVEL): floorplan and scan targets
check_floorplan = $(CHECK_TIMEOUT) $(OPENROAD) -python -exit $(PROJECT_ROOT)/scripts/check_floorplan.py \
  $(1) $(call results,$(1))/3_place.odb $(PROJECT_ROOT)/flow/$(1)/config.mk

# ----------------------------------------------------------------------------
# pa_tile
# ----------------------------------------------------------------------------

# Synthesis maps without SLVT, which took over a quarter of the cells, and
# later repair may still swap critical cells to SLVT. SLVT buffers are barred
# throughout. Every stage runs synthesis first, so that a netlist is never
# rebuilt with the later stages' list.
pa_tile_SYNTH_CELLS := *_ASAP7_75t_SL
pa_tile_CELLS       := BUF*_ASAP7_75t_SL

.PHONY: pa_tile-synth pa_tile-floorplan pa_tile-place pa_tile-cts pa_tile-grt
.PHONY: pa_tile-route pa_tile-final pa_tile-check pa_tile-image pa_tile-clean

pa_tile-synth:
	$(call orfs,pa_tile,synth,$(pa_tile_SYNTH_CELLS))

pa_tile-floorplan: pa_tile-synth
	$(call orfs,pa_tile,floorplan,$(pa_tile_CELLS))

# The CI target: through placement, then every check of the placed tile.
pa_tile-place: pa_tile-synth
	$(call orfs,pa_tile,place,$(pa_tile_CELLS))
	$(MAKE) --no-print-directory -f $(THIS_MAKEFILE) pa_tile-check

pa_tile-check:
	$(call check_place,pa_tile,func,$(pa_tile_CELLS))
	$(call check_place,pa_tile,shift,$(pa_tile_CELLS))
	$(call check_floorplan,pa_tile)

pa_tile-cts: pa_tile-synth
	$(call orfs,pa_tile,cts,$(pa_tile_CELLS))

pa_tile-grt: pa_tile-synth
	$(call orfs,pa_tile,grt,$(pa_tile_CELLS))

pa_tile-route: pa_tile-synth
	$(call orfs,pa_tile,route,$(pa_tile_CELLS))

pa_tile-final: pa_tile-synth
	$(call orfs,pa_tile,finish,$(pa_tile_CELLS))

# Setup repair on the routed tile, in the variant eco: RVT cells on failing
# paths take their LVT twins, which changes no wire, and the final report
# and GDS are made again with the flow's own SDC.
pa_tile_eco = $(MAKE) --no-print-directory -C $(BUILD_ROOT)/pa_tile -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/pa_tile/config.mk \
  WORK_HOME=$(BUILD_ROOT)/pa_tile FLOW_VARIANT=eco NUM_CORES=$(pa_tile_CORES) \
  DONT_USE_CELLS='$(strip $(DONT_USE_CELLS) $(pa_tile_CELLS))' $(1)

.PHONY: pa_tile-eco
pa_tile-eco:
	rm -rf $(BUILD_ROOT)/pa_tile/results/asap7/pa_tile/eco
	$(call pa_tile_eco,ECO_DATABASE=$(call results,pa_tile)/6_final.odb \
	  ECO_PARASITICS=$(call results,pa_tile)/6_final.spef \
	  run RUN_SCRIPT=$(PROJECT_ROOT)/flow/pa_tile/eco.tcl RUN_LOG_NAME_STEM=6_0_eco)
	cp $(call results,pa_tile)/6_final.sdc $(BUILD_ROOT)/pa_tile/results/asap7/pa_tile/eco/6_1_fill.sdc
	cp $(call results,pa_tile)/6_final.sdc $(BUILD_ROOT)/pa_tile/results/asap7/pa_tile/eco/6_final.sdc
	$(call pa_tile_eco,do-6_report do-gds)

pa_tile-image:
	CHECK_DATABASE=$(call results,pa_tile)/3_place.odb IMAGE_FILE=$(BUILD_ROOT)/pa_tile/pa_tile_placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit $(PROJECT_ROOT)/flow/common/save_image.tcl

pa_tile-clean:
	rm -rf $(BUILD_ROOT)/pa_tile

# Timing views and abstract of the tile. Each corner is written in a session
# of its own, since with several loaded the fast view takes the slow
# clock-to-output. The model writer reads the stage's written SDC, so the
# views get a copy without set_driving_cell, which it would otherwise count
# into every arc, and with the transitions below instead. Its setup and
# hold values are scalars, taken at the input transition that the SDC
# gives: the slow view is written with every data input at
# TILE_INPUT_TRANSITION (ps), the fast and typical views at an ideal edge,
# and every view then limits its data inputs to that transition, which the
# top's repair and sign-off hold them to. The scan inputs keep only the
# cells' limit: their setup is timed in shift alone, at 10 ns with over
# 4 ns to spare, and a slower edge only delays them, which helps their
# hold; release-5's top could not bring tile 0's scan_in[1:0], 73 to 83 um
# below the band with no row beside them, under 50 ps. The slow view is so never
# optimistic for setup through a slower edge, nor the fast one for hold
# through a sharper one. The clock pin gets, at each corner, the mean
# transition that the tiles' clock pins had on release-4's routed top
# (scripts/probes/tile_pin_slew.tcl: 38 to 56 ps at SS, 33 to 46 at TT, 32
# to 42 at FF), since the tile's insertion and clock-to-output grow with
# it: at an ideal edge the slow view read 11.5 ps less clock-to-output than
# flat timing at one scan output. Each corner's SDC stays beside the view
# for the read-back. Each set goes to a variant of its own: views from
# placement serve the top's synthesis and early checks, views from the tree
# the top's placement, and views from the routed tile its sign-off. A
# placed view has no tree (about 2 ns of unbuffered clock net at SS), so
# its delays are no guide.
TILE_INPUT_TRANSITION         := 50
TILE_CLOCK_TRANSITION_slow    := 47
TILE_CLOCK_TRANSITION_typical := 39
TILE_CLOCK_TRANSITION_fast    := 37
TILE_VIEW_CORNERS             := slow fast typical

view_corner = $(MAKE) --no-print-directory -C $(BUILD_ROOT)/pa_tile -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/pa_tile/config.mk \
  WORK_HOME=$(BUILD_ROOT)/pa_tile FLOW_VARIANT=$(1) NUM_CORES=$(pa_tile_CORES) \
  ABSTRACT_SOURCE=$(2) CORNERS=$(3) do-generate_abstract

# $(call view_sdc,VARIANT,STAGE,CORNER): the SDC that CORNER's view is written from
view_sdc = { cat $(call tile_variant,$(1))/$(2).plain.sdc; \
    echo 'set_input_transition $(TILE_CLOCK_TRANSITION_$(3)) [get_ports core_clk]'; \
    $(if $(filter slow,$(3)),echo 'set_input_transition $(TILE_INPUT_TRANSITION) [all_inputs -no_clocks]';) } \
    > $(call tile_variant,$(1))/$(2).$(3).sdc && \
  cp $(call tile_variant,$(1))/$(2).$(3).sdc $(call tile_variant,$(1))/$(2).sdc

# $(call tile_views,VARIANT,STAGE[,SOURCE VARIANT])
tile_source = $(BUILD_ROOT)/pa_tile/results/asap7/pa_tile/$(or $(1),base)
tile_variant = $(BUILD_ROOT)/pa_tile/results/asap7/pa_tile/$(1)
tile_views = rm -rf $(call tile_variant,$(1)) && \
  mkdir -p $(call tile_variant,$(1)) && \
  cp $(call tile_source,$(3))/$(2).odb $(call tile_variant,$(1))/ && \
  grep -v '^set_driving_cell' $(call tile_source,$(3))/$(2).sdc > $(call tile_variant,$(1))/$(2).plain.sdc && \
  for extra in spef gds; do \
    if [ -f $(call tile_source,$(3))/$(2).$$extra ]; then cp $(call tile_source,$(3))/$(2).$$extra $(call tile_variant,$(1))/; fi; \
  done && \
  $(foreach corner,$(TILE_VIEW_CORNERS),$(call view_sdc,$(1),$(2),$(corner)) && $(call view_corner,$(1),$(2),$(corner)) &&) \
  python3 $(PROJECT_ROOT)/scripts/views/input_limit.py --limit $(TILE_INPUT_TRANSITION) --exempt 'scan_in*' \
    $(foreach corner,$(TILE_VIEW_CORNERS),$(call tile_variant,$(1))/pa_tile_$(corner).lib) && \
  $(if $(filter 6_final,$(2)),$(call tile_derates,$(1),$(3)) && $(call tile_early,$(1),$(3)),true)

# The routed tile's views take the tile's own derate into their setup and
# hold values, from the tile timed flat on its netlist and SPEF under the
# SDC that each view was written from. Views from placement and the tree
# have no netlist or SPEF of their own and keep the writer's values.
tile_derates = $(foreach corner,$(TILE_VIEW_CORNERS),python3 $(PROJECT_ROOT)/scripts/views/derate_checks.py \
    --liberty $(call tile_variant,$(1))/pa_tile_$(corner).lib --corner $(corner) \
    --netlist $(call tile_source,$(2))/6_final.v --spef $(call tile_source,$(2))/6_final.spef \
    --sdc $(call tile_variant,$(1))/6_final.$(corner).sdc \
    --log $(call tile_variant,$(1))/derate_checks_$(corner).log &&) true

# The writer gives each output its latest clock-to-output only. Each
# routed corner therefore gets an early companion whose output arcs are
# moved to the earliest arrival of the tile timed flat. The view that
# sign-off and the top's flow read at a corner keeps the plain name: the
# latest arcs at slow, which binds setup, and the earliest at fast, which
# binds hold. The other side of each corner goes beside it as
# pa_tile_slow_early.lib and pa_tile_fast_late.lib.
tile_early_arcs = python3 $(PROJECT_ROOT)/scripts/views/early_arcs.py --corner $(3) \
    --liberty $(call tile_variant,$(1))/$(4) --output $(call tile_variant,$(1))/$(5) \
    --netlist $(call tile_source,$(2))/6_final.v --spef $(call tile_source,$(2))/6_final.spef \
    --sdc $(call tile_variant,$(1))/6_final.$(3).sdc --log $(call tile_variant,$(1))/early_arcs_$(3).log
tile_early = $(call tile_early_arcs,$(1),$(2),slow,pa_tile_slow.lib,pa_tile_slow_early.lib) && \
  mv $(call tile_variant,$(1))/pa_tile_fast.lib $(call tile_variant,$(1))/pa_tile_fast_late.lib && \
  $(call tile_early_arcs,$(1),$(2),fast,pa_tile_fast_late.lib,pa_tile_fast.lib)

.PHONY: pa_tile-views-placed pa_tile-views-cts pa_tile-views
pa_tile-views-placed:
	$(call tile_views,placed,3_place)

pa_tile-views-cts:
	$(call tile_views,cts,4_cts)

# Sign-off views come from the tile after its ECO.
pa_tile-views:
	$(call tile_views,views,6_final,eco)

# ----------------------------------------------------------------------------
# murrelet_pa
# ----------------------------------------------------------------------------

include $(PROJECT_ROOT)/flow/murrelet_pa/murrelet_pa.mk
