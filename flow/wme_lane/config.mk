# -----------------------------------------------------------------------------
# config.mk
# Flow settings for the wme_lane partition
# -----------------------------------------------------------------------------
BLOCK_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(BLOCK_DIR)/../..)
export FLOW_LIB := $(PROJECT_ROOT)/flow/lib

# --- Design --------------------------------------------------------------------
export PLATFORM     = asap7
export DESIGN_NAME  = wme_lane

# VERILOG_FILES and SDC_FILE come from the Makefile, which hashes them

# --- Libraries and corners -----------------------------------------------------
# RVT is loaded for the clock gate cell. Logic maps to LVT.
export ASAP7_USE_VT   = LVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export CORNER  = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Every OpenROAD session sources setup.tcl in place of the platform RC file
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl

# --- Synthesis -----------------------------------------------------------------
export SYNTH_SCRIPT           = $(FLOW_LIB)/synth.tcl
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SLANG_ARGS       = -G RF_DEPTH=$(RF_DEPTH)
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 1066.7
export ABC_DONT_USE           = *_ASAP7_75t_R
export CLOCK_GATE_CELL        = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS   = 4
RF_DEPTH ?= 12

# --- Floorplan and power grid --------------------------------------------------
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL            = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL       = $(FLOW_LIB)/supply_check.tcl

# ORFS draws a first outline from CORE_UTILIZATION. floorplan.tcl replaces it
# once the scan swap has set the cell area.
export CORE_UTILIZATION   = 40
export CORE_ASPECT_RATIO  = 0.5
export TARGET_UTILIZATION = 0.54

# A lane of 1.8:1 gives the top, with its west strip, an outline of about 2:1
export TARGET_ASPECT      = 1.8
export MACRO_HALO         = 1.08
export MACRO_ROWS_HALO_X  = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y  = $(MACRO_HALO)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PIN_LAYER         = M5

# --- Placement -----------------------------------------------------------------
export PLACE_DENSITY         = 0.62
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/place_report.tcl

# --- Clock tree and routing ----------------------------------------------------
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
