# ============================================================================
# murrelet_pa.mk : flow targets of the top level murrelet_pa
# ============================================================================

# Included by flow/Makefile, whose orfs and results it uses.
# PA_TILE_VIEWS names the folder of the tile's LEF and Liberty views.

TOP_DIR       := $(PROJECT_ROOT)/flow/murrelet_pa
TOP_BUILD     := $(BUILD_ROOT)/murrelet_pa
TOP_RESULTS    = $(call results,murrelet_pa)
PA_TILE_VIEWS ?= $(call results,pa_tile)
PYTHON        ?= python3

top_views = PA_TILE_VIEWS=$(PA_TILE_VIEWS) PA_TILE_LEF=$(PA_TILE_VIEWS)/pa_tile.lef \
  PA_TILE_SLOW_LIB=$(PA_TILE_VIEWS)/pa_tile_slow.lib \
  PA_TILE_FAST_LIB=$(PA_TILE_VIEWS)/pa_tile_fast.lib

top_orfs = $(call orfs,murrelet_pa,$(top_views) $(1))

.PHONY: murrelet_pa-plan murrelet_pa-synth murrelet_pa-floorplan murrelet_pa-place
.PHONY: murrelet_pa-check murrelet_pa-cts murrelet_pa-grt murrelet_pa-route murrelet_pa-final
.PHONY: murrelet_pa-bumps murrelet_pa-image murrelet_pa-image-final murrelet_pa-clean

# ----------------------------------------------------------------------------
# Floorplan plan
# ----------------------------------------------------------------------------

# The flow does not see the plan as an input of the floorplan step, so a
# changed plan removes that step's result.
murrelet_pa-plan:
	rm -rf $(TOP_BUILD)/floorplan.next
	$(PYTHON) $(TOP_DIR)/floorplan.py --tile-lef $(PA_TILE_VIEWS)/pa_tile.lef \
	  --sram-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  --out $(TOP_BUILD)/floorplan.next
	if ! diff -rq $(TOP_BUILD)/floorplan.next $(TOP_BUILD)/floorplan >/dev/null 2>&1; then \
	  rm -rf $(TOP_BUILD)/floorplan $(TOP_RESULTS)/2_1_floorplan.odb; \
	  mv $(TOP_BUILD)/floorplan.next $(TOP_BUILD)/floorplan; \
	fi
	rm -rf $(TOP_BUILD)/floorplan.next

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

murrelet_pa-synth: murrelet_pa-plan
	$(call top_orfs,synth)

murrelet_pa-floorplan: murrelet_pa-plan
	$(call top_orfs,floorplan)

# The CI target: through placement, then every check of the placed top.
murrelet_pa-place: murrelet_pa-plan
	$(call top_orfs,place)
	$(MAKE) --no-print-directory -f $(THIS_MAKEFILE) murrelet_pa-check

# Constraint, macro and supply checks in both modes, then the floorplan and
# scan targets. The top's own copy of the block check sets aside endpoints
# that only its held clock gates leave unconstrained in shift mode.
murrelet_pa-check:
	$(call top_orfs,CHECK_DATABASE=$(TOP_RESULTS)/3_place.odb SIGNOFF_MODE=func \
	  run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=3_check_func)
	$(call top_orfs,CHECK_DATABASE=$(TOP_RESULTS)/3_place.odb SIGNOFF_MODE=shift \
	  run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=3_check_shift)
	$(OPENROAD) -python -exit $(PROJECT_ROOT)/scripts/check_floorplan_top.py \
	  $(TOP_RESULTS)/3_place.odb $(TOP_DIR)/config.mk

murrelet_pa-cts: murrelet_pa-plan
	$(call top_orfs,cts)

murrelet_pa-grt: murrelet_pa-plan
	$(call top_orfs,grt)

murrelet_pa-route: murrelet_pa-plan
	$(call top_orfs,route)

# Filler, final report and GDS
murrelet_pa-final: murrelet_pa-plan
	$(call top_orfs,finish)

# Slew, setup and hold repair on the routed top, in the variant eco: Vt
# swaps, a few buffers and hold buffers, then the whole top routed again from
# its guides. The final report extracts the rerouted top, and a threshold
# swap judged on that extraction (vt_swap.tcl) finishes setup without
# touching a wire. The final report and GDS are then made again in that
# variant.
TOP_ECO_RESULTS = $(BUILD_ROOT)/murrelet_pa/results/asap7/murrelet_pa/eco

top_eco = $(MAKE) --no-print-directory -C $(TOP_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=eco \
  NUM_CORES=$(murrelet_pa_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(top_views) $(1)

.PHONY: murrelet_pa-eco
murrelet_pa-eco:
	rm -rf $(TOP_ECO_RESULTS)
	$(call top_eco,ECO_DATABASE=$(TOP_RESULTS)/6_final.odb ECO_PARASITICS=$(TOP_RESULTS)/6_final.spef \
	  ECO_SDC=$(TOP_RESULTS)/6_final.sdc run RUN_SCRIPT=$(TOP_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco)
	$(call top_eco,do-6_report)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_0_rerouted.odb
	cp $(TOP_ECO_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/6_0_rerouted.spef
	$(call top_eco,ECO_DATABASE=$(TOP_ECO_RESULTS)/6_0_rerouted.odb ECO_PARASITICS=$(TOP_ECO_RESULTS)/6_0_rerouted.spef \
	  run RUN_SCRIPT=$(TOP_DIR)/vt_swap.tcl RUN_LOG_NAME_STEM=6_2_vt_swap)
	$(call top_eco,do-6_report do-gds)

# ----------------------------------------------------------------------------
# Bump plan and picture
# ----------------------------------------------------------------------------

murrelet_pa-bumps:
	$(OPENROAD) -python -exit $(TOP_DIR)/bumps.py \
	  $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/bumps.toml

# Each picture is drawn fine enough to show the cells or wires, then reduced
# to a small file.
# $(call top_image,DATABASE,NAME,HIDDEN LAYERS)
top_image = IMAGE_DATABASE=$(1) IMAGE_FILE=$(TOP_BUILD)/$(2)_full.png IMAGE_HIDDEN_LAYERS='$(3)' \
    $(OPENROAD) -exit $(TOP_DIR)/save_image.tcl && \
  convert $(TOP_BUILD)/$(2)_full.png -resize 1600x -colors 32 $(TOP_BUILD)/$(2).png && \
  test $$(stat -c %s $(TOP_BUILD)/$(2).png) -lt 204800

# Placed: cells, macros and the M5 straps, without rails and mesh
murrelet_pa-image:
	$(call top_image,$(TOP_RESULTS)/3_place.odb,murrelet_pa_placed,M1 M2 M3 M4 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8)

# Routed: signal wires on M2 to M7, without the M1 rails and the M8 and M9
# mesh. ROUTED_DATABASE can name the routed stage's database instead.
ROUTED_DATABASE ?= $(TOP_RESULTS)/6_final.odb

murrelet_pa-image-final:
	$(call top_image,$(ROUTED_DATABASE),murrelet_pa_routed,M1 M8 M9 V1 V7 V8)

murrelet_pa-clean:
	rm -rf $(addprefix $(TOP_BUILD)/,floorplan logs objects reports results floorplan.next bumps.toml \
  murrelet_pa_placed.png murrelet_pa_placed_full.png murrelet_pa_routed.png murrelet_pa_routed_full.png)
