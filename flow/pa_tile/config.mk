# ============================================================================
# config.mk : ORFS settings of the partition pa_tile
# ============================================================================

TILE_FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW_DIR := $(abspath $(TILE_FLOW_DIR)/../common)
PROJECT_ROOT    := $(abspath $(TILE_FLOW_DIR)/../..)

export DESIGN_NAME      = pa_tile
export DESIGN_NICKNAME  = pa_tile
export PLATFORM         = asap7

export VERILOG_FILES    := $(PROJECT_ROOT)/rtl/lib/cell_clock_gate.sv \
                           $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
export SDC_FILE         := $(PROJECT_ROOT)/constraints/pa_tile.sdc
export CONSTRAINTS_FILE := $(SDC_FILE)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock adder map and an RVT-first library miss the clock at this size.
# LVT comes first, so flops and clock buffers are LVT, and RVT is loaded for
# the clock gate that the RTL instantiates. SLVT is loaded for timing repair
# only, since the flow's Makefile bars it from synthesis.
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# ----------------------------------------------------------------------------
# Corners for repair
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The typical view is written alone, for power at the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline frozen at RTL freeze. The routed cells of run tile-route-2 take
# 3,680 um2, so a core of 1,557 sites by 312 rows holds them at 52%:
#   core                              84.078 x 84.24 um = 7,082.7 um2
#   cells at 52%                      3,680 / 7,082.7   = 51.96%
# The die adds 1.08 um (4 rows) on every side for pin access.
export DIE_AREA  = 0 0 86.238 86.40
export CORE_AREA = 1.08 1.08 85.158 85.32

export FOOTPRINT_TCL      = $(TILE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export PDN_TCL            = $(TILE_FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every pin is on the band side, so at a target density of 0.59 against 47%
# of cell area the placer packed the cells into the north four fifths of
# the core and left a strip along the south edge empty. A target just above
# the cells' own density spreads them over the whole core, which lowers the
# local density that the router's pin access sees.
export PLACE_DENSITY_LB_ADDON = 0.05
export POST_GLOBAL_PLACE_TCL  = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(COMMON_FLOW_DIR)/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port budgets count from the clock pin, so timing is repaired only once the
# SDC is read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(COMMON_FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL           = $(COMMON_FLOW_DIR)/cts_repair.tcl

# BUFx12f and level balancing gave the lowest insertion and skew of the
# builder's settings tried on this tile. The gated register-file rows still
# arrive about 150 ps before the free-running registers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -buf_list BUFx12f_ASAP7_75t_L \
                  -sink_clustering_size 20 -sink_clustering_max_diameter 40

# Hold is repaired 8 ps past zero: 2 ps for the shift mode's wider
# uncertainty and 6 ps for the top's flat timing, where hold inside a block
# reads up to 6 ps worse than alone.
export HOLD_SLACK_MARGIN = 8

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(TILE_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/global_route_after.tcl

# A violation report after each pass, so that the first passes can be read
# by layer, cell and pin. The other arguments are the flow's own.
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1
