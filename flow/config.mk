# ============================================================================
# config.mk  -  Layout flow settings for fanworm
# ============================================================================

export FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)

export DESIGN_NAME     = fanworm
export DESIGN_NICKNAME = fanworm
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/fanworm/synth/fanworm.v
export SDC_FILE             = $(PROJECT_ROOT)/constraints/fanworm_func.sdc
export FANWORM_SDC          = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIBS              = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# ----------------------------------------------------------------------------
# Corners and cells
# ----------------------------------------------------------------------------

# Flops and clock cells take the first threshold voltage (RVT). Repair may
# use LVT and SLVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline, frozen at RTL freeze. Synthesis of the final RTL gives
# 17,700 um2 of standard cells in 106,264 cells with 33,695 flops. The scan
# swap adds 0.073 um2 a flop (SDFHx1 over DFFHQNx1), 2,456 um2 in all, and
# the 41 macros take 28,441 um2 (40 x 702.24 + 351.12). At 62% starting
# utilization the core needs (17,700 + 2,456 + 28,441) / 0.62 = 78,382 um2.
# Core edges sit on a 2.16 um grid, the common multiple of the row height
# (0.27) and the M4 track pitch (0.048), so that every macro pin lies on an
# M4 track when the macros are flush with the core edges. The core is
# therefore 356.40 x 220.32 um (78,522 um2, 61.9%, 1.62:1). Two macro rows
# of 84.48 um (two macros 0.48 um apart) leave a street of 51.36 um. With
# 2.16 um margins the die is 360.72 x 224.64 um (81,032 um2). Across, a
# 30 um west column and four bank blocks of 51.94 um with 4 um between them
# are followed by the pending array, whose west column (16.72 um) and east
# column (16.72 um, against the east core edge) enclose a 69.2 um channel
# for the merger, the CQE registers, the post input and the batch-state
# macro.
export DIE_AREA  = 0 0 360.72 224.64
export CORE_AREA = 2.16 2.16 358.56 222.48

# The floorplan's repair would size and swap threshold voltages on wire-load
# estimates before any placement. Synthesis buffers are removed instead, and
# repair waits for placed wires.
export REMOVE_ABC_BUFFERS = 1

# Ports are placed by script in the floorplan step. Naming the script as the
# footprint also keeps the flow's own pin placer from moving them later.
export FOOTPRINT_TCL        = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl

# The functional SDC holds scan_en low only outside the flow, so that the
# enable gets a buffer tree and the scan paths get timing repair.
export SCAN_ENABLE_FREE     = 1
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The rows outside the macros are 48% filled. The target leaves the placer
# room to keep the merger's lines together in the merger channel rather
# than in the east end of the street.
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/sram_clock_lead.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
# ps, as every time of the platform. Repairs after the tree and after
# global routing aim 25 ps above zero: the rerouted repair buffers cost up
# to 36 ps against the repair's own estimate, and extraction gives back
# about 20.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7. M8 and M9 carry the supply mesh only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL     = $(FLOW_SCRIPTS)/fastroute.tcl

export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/upper_layer_rc.tcl
