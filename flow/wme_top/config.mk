# -----------------------------------------------------------------------------
# config.mk
# Flow settings for the wme_top level
# -----------------------------------------------------------------------------
BLOCK_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(BLOCK_DIR)/../..)
export FLOW_LIB := $(PROJECT_ROOT)/flow/lib

# --- Design --------------------------------------------------------------------
export PLATFORM     = asap7
export DESIGN_NAME  = wme_top

# VERILOG_FILES, SDC_FILE, PLL_VIEWS and LANE_VIEWS come from the Makefile,
# which hashes them. The lanes are black boxes in synthesis.
export SYNTH_BLACKBOXES          = wme_lane
export SYNTH_BLACKBOX_PARAMETERS = RF_DEPTH

# --- Libraries and corners -----------------------------------------------------
# RVT is loaded for the clock gate, multiplexer and buffer cells that the
# clock wrappers name. Logic maps to LVT.
export ASAP7_USE_VT    = LVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLL_VIEWS)/wme_pll.lef \
                         $(LANE_VIEWS)/wme_lane.lef
SRAM_LIBS              = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PLL_VIEWS)/wme_pll_ss.lib

export CORNER  = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) \
                        $(PLL_VIEWS)/wme_pll_ss.lib $(LANE_VIEWS)/wme_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) \
                        $(PLL_VIEWS)/wme_pll_ff.lib $(LANE_VIEWS)/wme_lane_fast.lib

# Every OpenROAD session sources setup.tcl in place of the platform RC file
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl

# --- Synthesis -----------------------------------------------------------------
export SYNTH_SCRIPT           = $(FLOW_LIB)/synth.tcl
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 1066.7
export ABC_DONT_USE           = *_ASAP7_75t_R
export CLOCK_GATE_CELL        = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS   = 4

# --- Floorplan and power grid --------------------------------------------------
# ORFS draws a first outline from CORE_UTILIZATION. floorplan.tcl replaces it
# once the scan swap has set the cell area.
export CORE_UTILIZATION   = 20
export CORE_ASPECT_RATIO  = 0.5
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL            = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL       = $(BLOCK_DIR)/bumps.tcl

export TARGET_UTILIZATION = 0.54
export MACRO_HALO         = 1.08
export MACRO_ROWS_HALO_X  = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y  = $(MACRO_HALO)
export PLL_HALO           = 5.0

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PIN_LAYER_VERTICAL   = M5
export PIN_LAYER_HORIZONTAL = M4

# --- Placement -----------------------------------------------------------------
export PLACE_DENSITY         = 0.62
# The top's report accepts the endpoints listed in untimed.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/place_report.tcl

# --- Clock tree ----------------------------------------------------------------
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
