# ============================================================================
# config.mk : ORFS settings for erodium_bin on IHP SG13G2
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
SRAM_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = erodium_bin
export DESIGN_NICKNAME = erodium_bin
export PLATFORM        = ihp-sg13g2
export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/func.sdc

# Four threads a run, whatever the machine has.
export NUM_CORES       = 4

# ----------------------------------------------------------------------------
# Libraries and SRAM macros
# ----------------------------------------------------------------------------
SRAM_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_512x16_c2_bm_bist

SRAM_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(SRAM_SLOW_LIBS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)

# Synthesis maps against the slow corner, where the clock is closed.
export LIB_FILES      = $(SLOW_LIB_FILES)

# Pad cells would otherwise serve ABC as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200
export ABC_AREA                = 1

# Register arrays are mapped to flops before the memory passes, so that
# every flop keeps its RTL name for the register-by-register proof.
export SYNTH_CANONICALIZE_TCL  = $(FLOW_SCRIPTS)/synth_registers.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Starting utilization of cells with scan and macros over the core, the
# width to height ratio, and the height factor. Rev B passes 0.96 and the
# base core size in um ("width height"). At 0.50 the die of this netlist
# comes to 4,957,697 um2, over the specification's 4,950,000 um2, so the
# start is the lowest setting whose rounded outline fits (50.2%).
export BLOCK_UTILIZATION  ?= 0.5015
export BLOCK_ASPECT_RATIO ?= 1.6
export BLOCK_HEIGHT_SCALE ?= 1.0
export BLOCK_CORE_SIZE    ?=
export CORE_MARGIN         = 10

export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export MAKE_TRACKS         = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SCRIPTS)/fastroute.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          ?= 0.55
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export POST_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL         = $(FLOW_SCRIPTS)/place_repair.tcl
export HOLD_SLACK_MARGIN       = 0.05

# Antenna diodes and routed wires add load after global route, which left
# 56 slew and 41 capacitance misses on the first routed layout.
export SLEW_MARGIN             = 20
export CAP_MARGIN              = 20
export TNS_END_PERCENT         = 100
export SKIP_REPORT_METRICS    ?= 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# cts.tcl builds the trunk and sets CTS_ARGS by query; post_cts.tcl reads the
# SDC again once the tree exists, so port budgets follow the tree, then
# repairs hold and setup. ORFS unsets SDC_FILE before the hooks run.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(PROJECT_ROOT)/constraints/func.sdc
export TYP_LIB_FILES          = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                                $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)
export CLOCK_ROUTING_LAYERS   = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
# Global routing must end without overflow, so -allow_congestion stays off and
# route.tcl checks the congestion reports again after antenna repair.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 50 -verbose
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route.tcl
# The post-route repair (route_eco.tcl) is a stage of its own after detailed
# routing (route_eco_stage.tcl, make route), not a hook of it: in the route
# stage's session, the repair's first detailed route stopped twice with signal
# 11 in pin access, on the router's state from the full route; on the same
# database loaded in a new session it ran clean three times.

# Antenna repair with a ratio margin runs in route.tcl, in place of the stock
# repair, which has none. The router's own repair stays as a last resort.
export SKIP_ANTENNA_REPAIR           = 1
export ANTENNA_RATIO_MARGIN          = 30
export ANTENNA_REPAIR_ITERATIONS     = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT  = 3

# Detailed routing keeps to the database's signal layers (Metal5 at the top,
# checked in route.tcl) and takes eight threads.
do-5_2_route: export NUM_CORES = 8

# Decap cells break M1.b on IHP, so the rows get plain fill only.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# A database is written after every step, and the GDS merge takes the SRAM
# layouts from ADDITIONAL_GDS.
export WRITE_ODB_AND_SDC_EACH_STAGE = 1
