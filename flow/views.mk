# ============================================================================
# views.mk : hand-off views of both levels and their read-back
# ============================================================================

# Included by the top-level Makefile and run from the project's root.
# VIEWS_BUILD names the build folder whose final databases are handed off,
# and VIEWS_OUT the folder that receives the views and their manifest.

PYTHON           ?= /usr/bin/python3
export FLOW_HOME ?= /opt/orfs/flow

VIEWS_BUILD   ?= build
VIEWS_OUT     ?= $(VIEWS_BUILD)/views
VIEWS_THREADS ?= 3

VIEWS_TILE_RESULTS := flow/pa_tile/results/asap7/pa_tile
VIEWS_TOP_RESULTS  := flow/murrelet_pa/results/asap7/murrelet_pa

VIEWS_TILE  = $(abspath $(VIEWS_BUILD))/$(VIEWS_TILE_RESULTS)
VIEWS_TOP   = $(abspath $(VIEWS_BUILD))/$(VIEWS_TOP_RESULTS)
VIEWS_FILES = $(abspath $(VIEWS_OUT))

# $(call views_setting,VARIABLE): a platform setting as the tile's flow sees it
views_setting = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/pa_tile/config.mk WORK_HOME=$(VIEWS_FILES).work \
  print-$(1) | sed -n 's/^$(1): //p')

VIEWS_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# $(call views_sdc,LEVEL,DATABASE,MODE[,SS MACRO LIBRARIES,FF MACRO LIBRARIES]):
# one mode's SDC, written from the level's final database with both corners loaded
views_sdc = VIEWS_DATABASE=$(2) VIEWS_MODE=$(3) VIEWS_SDC=$(CURDIR)/constraints/$(1).sdc \
  VIEWS_LIBERTY_SS="$(call views_setting,WC_NLDM_LIB_FILES) $(4)" \
  VIEWS_LIBERTY_FF="$(call views_setting,BC_NLDM_LIB_FILES) $(5)" \
  VIEWS_SPEF_SS=$(VIEWS_FILES)/$(1)_SS.spef VIEWS_SPEF_FF=$(VIEWS_FILES)/$(1)_FF.spef \
  VIEWS_OUTPUT=$(VIEWS_FILES)/$(1)_$(3).sdc \
  openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit $(CURDIR)/scripts/views/sdc.tcl \
  > $(VIEWS_FILES).logs/sdc_$(1)_$(3).log

# The tile's Liberty views are compared with its flat timing under the SDC
# that the flow wrote each from, with the input transitions of that corner.
views_check = $(PYTHON) scripts/views/check.py --views $(VIEWS_FILES) \
  --model-sdc-ss $(VIEWS_TILE)/views/6_final.slow.sdc --model-sdc-ff $(VIEWS_TILE)/views/6_final.fast.sdc \
  --out $(VIEWS_FILES).check --jobs $(VIEWS_THREADS)

.PHONY: views views-check views-check-bad

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The flow's views variant already writes the tile's abstract and each
# corner's Liberty in a session of that corner alone, from the ECO
# database and an SDC without set_driving_cell, gives the Liberty views
# their input limits and derated setup and hold values, and writes each
# corner's early companion (flow/Makefile), so those files are taken as
# they are once cmp shows that the variant holds the ECO database. The
# variant names each corner's files by the view that sign-off reads there
# (latest arcs at slow, earliest at fast); the hand-off names each by its
# side.
#
# The ASAP7 platform has one set of extraction rules, which the flow's
# final report applies to each level and sign-off applies at every corner,
# so each level's final SPEF serves as its SS and its FF view.
views:
	rm -rf $(VIEWS_FILES) $(VIEWS_FILES).logs $(VIEWS_FILES).check $(VIEWS_FILES).work
	mkdir -p $(VIEWS_FILES) $(VIEWS_FILES).logs

	# tile
	cmp $(VIEWS_TILE)/eco/6_final.odb $(VIEWS_TILE)/views/6_final.odb
	cp $(VIEWS_TILE)/views/pa_tile.lef       $(VIEWS_FILES)/pa_tile.lef
	cp $(VIEWS_TILE)/views/pa_tile_slow.lib       $(VIEWS_FILES)/pa_tile_SS_late.lib
	cp $(VIEWS_TILE)/views/pa_tile_slow_early.lib $(VIEWS_FILES)/pa_tile_SS_early.lib
	cp $(VIEWS_TILE)/views/pa_tile_fast_late.lib  $(VIEWS_FILES)/pa_tile_FF_late.lib
	cp $(VIEWS_TILE)/views/pa_tile_fast.lib       $(VIEWS_FILES)/pa_tile_FF_early.lib
	cp $(VIEWS_TILE)/eco/6_final.gds         $(VIEWS_FILES)/pa_tile.gds
	cp $(VIEWS_TILE)/eco/6_final.v           $(VIEWS_FILES)/pa_tile.v
	cp $(VIEWS_TILE)/eco/6_final.spef        $(VIEWS_FILES)/pa_tile_SS.spef
	cp $(VIEWS_TILE)/eco/6_final.spef        $(VIEWS_FILES)/pa_tile_FF.spef

	# top, whose GDS the flow merged with the tile's
	cp $(VIEWS_TOP)/eco/6_final.gds          $(VIEWS_FILES)/murrelet_pa.gds
	cp $(VIEWS_TOP)/eco/6_final.v            $(VIEWS_FILES)/murrelet_pa.v
	cp $(VIEWS_TOP)/eco/6_final.spef         $(VIEWS_FILES)/murrelet_pa_SS.spef
	cp $(VIEWS_TOP)/eco/6_final.spef         $(VIEWS_FILES)/murrelet_pa_FF.spef
	VIEWS_DATABASE=$(VIEWS_TOP)/eco/6_final.odb VIEWS_OUTPUT=$(VIEWS_FILES)/murrelet_pa.lef \
	  openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit $(CURDIR)/scripts/views/abstract.tcl \
	  > $(VIEWS_FILES).logs/abstract_murrelet_pa.log

	# constraints of each mode
	$(call views_sdc,pa_tile,$(VIEWS_TILE)/eco/6_final.odb,func)
	$(call views_sdc,pa_tile,$(VIEWS_TILE)/eco/6_final.odb,shift)
	$(call views_sdc,murrelet_pa,$(VIEWS_TOP)/eco/6_final.odb,func,$(VIEWS_SRAM_LIB) $(VIEWS_FILES)/pa_tile_SS_late.lib,$(VIEWS_SRAM_LIB) $(VIEWS_FILES)/pa_tile_FF_early.lib)
	$(call views_sdc,murrelet_pa,$(VIEWS_TOP)/eco/6_final.odb,shift,$(VIEWS_SRAM_LIB) $(VIEWS_FILES)/pa_tile_SS_late.lib,$(VIEWS_SRAM_LIB) $(VIEWS_FILES)/pa_tile_FF_early.lib)

	# manifest
	$(PYTHON) scripts/views/manifest.py --views $(VIEWS_FILES) --build $(VIEWS_BUILD) \
	  --entry pa_tile.lef           "$(VIEWS_TILE_RESULTS)/views/pa_tile.lef, abstract of eco/6_final.odb" \
	  --entry pa_tile_SS_late.lib   "$(VIEWS_TILE_RESULTS)/views/pa_tile_slow.lib, timing model of eco/6_final.odb at 50 ps input transition, latest clock-to-output, with input limits and derated setup and hold" \
	  --entry pa_tile_SS_early.lib  "$(VIEWS_TILE_RESULTS)/views/pa_tile_slow_early.lib, as pa_tile_SS_late.lib with the earliest clock-to-output of the tile timed flat" \
	  --entry pa_tile_FF_late.lib   "$(VIEWS_TILE_RESULTS)/views/pa_tile_fast_late.lib, timing model of eco/6_final.odb, latest clock-to-output, with input limits and derated setup and hold" \
	  --entry pa_tile_FF_early.lib  "$(VIEWS_TILE_RESULTS)/views/pa_tile_fast.lib, as pa_tile_FF_late.lib with the earliest clock-to-output of the tile timed flat" \
	  --entry pa_tile.gds           "$(VIEWS_TILE_RESULTS)/eco/6_final.gds" \
	  --entry pa_tile.v             "$(VIEWS_TILE_RESULTS)/eco/6_final.v" \
	  --entry pa_tile_SS.spef       "$(VIEWS_TILE_RESULTS)/eco/6_final.spef, extraction of eco/6_final.odb" \
	  --entry pa_tile_FF.spef       "$(VIEWS_TILE_RESULTS)/eco/6_final.spef, extraction of eco/6_final.odb" \
	  --entry pa_tile_func.sdc      "constraints/pa_tile.sdc, mode func, on $(VIEWS_TILE_RESULTS)/eco/6_final.odb" \
	  --entry pa_tile_shift.sdc     "constraints/pa_tile.sdc, mode shift, on $(VIEWS_TILE_RESULTS)/eco/6_final.odb" \
	  --entry murrelet_pa.gds       "$(VIEWS_TOP_RESULTS)/eco/6_final.gds, with $(VIEWS_TILE_RESULTS)/views/6_final.gds" \
	  --entry murrelet_pa.v         "$(VIEWS_TOP_RESULTS)/eco/6_final.v" \
	  --entry murrelet_pa.lef       "abstract of $(VIEWS_TOP_RESULTS)/eco/6_final.odb" \
	  --entry murrelet_pa_SS.spef   "$(VIEWS_TOP_RESULTS)/eco/6_final.spef, extraction of eco/6_final.odb" \
	  --entry murrelet_pa_FF.spef   "$(VIEWS_TOP_RESULTS)/eco/6_final.spef, extraction of eco/6_final.odb" \
	  --entry murrelet_pa_func.sdc  "constraints/murrelet_pa.sdc, mode func, on $(VIEWS_TOP_RESULTS)/eco/6_final.odb" \
	  --entry murrelet_pa_shift.sdc "constraints/murrelet_pa.sdc, mode shift, on $(VIEWS_TOP_RESULTS)/eco/6_final.odb"

	$(views_check)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

views-check:
	$(views_check)

# A LEF with one pin removed and a SPEF without one net, made from the
# built views; passes only when the check rejects each for its fault.
views-check-bad:
	$(PYTHON) scripts/views/bad_inputs.py --views $(VIEWS_FILES) --out $(VIEWS_FILES).bad -- $(views_check)
