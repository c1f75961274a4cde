# ============================================================================
# config.mk : ORFS settings of the top level murrelet_pa
# ============================================================================

TOP_FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW_DIR := $(abspath $(TOP_FLOW_DIR)/../common)
PROJECT_ROOT    := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME      = murrelet_pa
export DESIGN_NICKNAME  = murrelet_pa
export PLATFORM         = asap7

export VERILOG_FILES    := $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                           $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE         := $(PROJECT_ROOT)/constraints/murrelet_pa.sdc
export CONSTRAINTS_FILE := $(SDC_FILE)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The tile's abstract and timing views come from its own flow. Another set
# can be named on make's command line. The tile's RTL is not read: its
# Liberty cell is the black box, since slang's black box of the RTL keeps a
# generate index as a parameter that no instance sets.
PA_TILE_VIEWS    ?= $(PROJECT_ROOT)/build/flow/pa_tile/results/asap7/pa_tile/base
PA_TILE_LEF      ?= $(PA_TILE_VIEWS)/pa_tile.lef
PA_TILE_SLOW_LIB ?= $(PA_TILE_VIEWS)/pa_tile_slow.lib
PA_TILE_FAST_LIB ?= $(PA_TILE_VIEWS)/pa_tile_fast.lib

SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

export PA_TILE_LEF PA_TILE_SLOW_LIB
export ADDITIONAL_LEFS  = $(SRAM_LEF) $(PA_TILE_LEF)
export ADDITIONAL_LIBS  = $(SRAM_LIB) $(PA_TILE_SLOW_LIB)
export SYNTH_BLACKBOXES = pa_tile

# The routed tile leaves its GDS beside its views. Views from an earlier
# stage have none, and the tile then stays an empty cell in the GDS, as the
# fakeram does on this kit.
PA_TILE_GDS := $(wildcard $(PA_TILE_VIEWS)/6_final.gds)
export ADDITIONAL_GDS  = $(PA_TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*$(if $(PA_TILE_GDS),,|pa_tile)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# As in the tile: LVT first for flops and clock buffers, no stock adder map.
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# ----------------------------------------------------------------------------
# Corners for repair
# ----------------------------------------------------------------------------

# The SRAM has one typical view, which serves both corners under the SDC's
# wider derate.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PA_TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PA_TILE_FAST_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# floorplan.py derives the outline and the macro plan from the tile's LEF.
FLOORPLAN_DIR := $(WORK_HOME)/floorplan
include $(FLOORPLAN_DIR)/floorplan.mk

export FLOORPLAN_PLAN     = $(FLOORPLAN_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(TOP_FLOW_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan_after.tcl
export PDN_TCL            = $(TOP_FLOW_DIR)/pdn.tcl

export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder builds the band's register tree alone, and the tiles
# and SRAMs get spines balanced against it afterwards. Port budgets follow
# the tree, so timing is repaired once the SDC is read again on the built
# tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts_before.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_after.tcl

# Leaf clusters of 12 registers within 20 um, whose buffers cts_after.tcl
# then moves to their registers. Clock-pin slew at TT over 60 ps, estimated
# at placement with the leaf wires on M3: 48 pins with clusters of 12 within
# 25 um and no move, 30 with the builder's own clusters and no move, 7 with
# its own clusters and the move, 2 with these clusters and the move. The
# routed layouts of the first two had 120 and 82.
export CTS_CLUSTER_SIZE     = 12
export CTS_CLUSTER_DIAMETER = 20

# A scan hop between two flip-flops on one leaf holds by 5 to 15 ps at FF
# (29 ps of clock to QN against 5.5 ps of hold and 8 ps of uncertainty), so
# a margin of 15 ps buffered some 450 such hops. 5 ps still covers the
# change from estimated to routed parasitics on these short nets.
export HOLD_SLACK_MARGIN      = 5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Gated branches and tile zones are balanced on a first global route before
# the flow's own, and shift-mode hold is repaired after the flow's repair.
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/grt_before.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_after.tcl

# The reset view's flip-flop u_cdc.fabric_reset_held reached 330 ps of slew
# on the routed top against the cells' 320, after repair to the limit at
# global route. Repair aims 10% under it.
export SLEW_MARGIN = 10

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report_before.tcl
