# -----------------------------------------------------------------------------
# Makefile
# Physical flow of wme_lane and wme_top
# -----------------------------------------------------------------------------
ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
BUILD     := $(ROOT)/build
VARIANT   ?= base
RF_DEPTH  ?= 12

# Threads of the sign-off runs and of the scripts that take a count
NUM_CORES ?= 8

# Threads of the flow, fixed per level. With them, two builds of e88a966
# from empty folders wrote the same databases at every stage up to the top's
# ECO result (runs/closure.rst, section 19), once the scan stitch took its
# nets in name order; before that, the top placed 22,001 of 26,557 cells
# elsewhere from one build to the next (section 10).
LANE_CORES    := 8
TOP_CORES     := 9
TOP_ECO_CORES := 6

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 is the only flip-flop with a Q output and has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

.PHONY: all lane-synth lane-check lane-floorplan lane-place lane-views clean-lane \
        top-synth top-check top-floorplan top-place clean-top

all: lane-place top-place

# --- Sources -------------------------------------------------------------------
LANE_RTL := rtl/wme_pkg.sv \
            $(sort $(wildcard rtl/wme_lane*.sv rtl/wme_fp_*.sv)) \
            rtl/wme_recip_seed.sv \
            rtl/wme_sram_256x64.sv
TOP_RTL  := rtl/wme_pkg.sv \
            $(sort $(filter-out rtl/wme_pkg.sv,$(wildcard rtl/*.sv)))

LANE_SDC  ?= constraints/wme_lane_func.sdc
TOP_SDC   ?= constraints/wme_top_func.sdc
PLL_VIEWS ?= views

# Extra ORFS settings for a trial run, kept apart by VARIANT
ORFS_ARGS ?=

FLOORPLAN_LIB := $(addprefix flow/lib/,floorplan.tcl scan_swap.tcl checks.tcl supply_check.tcl)
PLACE_LIB     := $(addprefix flow/lib/,floorplan.tcl checks.tcl place_report.tcl scan_stitch.tcl)

# --- ORFS invocation -----------------------------------------------------------
# $(1) level
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
         WORK_HOME=$(BUILD)/$(1) \
         FLOW_VARIANT=$(VARIANT) \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS='$(DONT_USE_CELLS)' \
         RF_DEPTH=$(RF_DEPTH) \
         $(ORFS_ARGS)

results = $(BUILD)/$(1)/results/asap7/$(1)/$(VARIANT)
stamps  = $(BUILD)/$(1)/stamps/$(VARIANT)

# --- Stage hashes --------------------------------------------------------------
# A stage runs again when the hash of its inputs differs from the one stored
# in its stamp. Each hash holds the previous stage's hash, so a change runs
# every stage from the first one that reads it. The settings of a stage are
# the lines of config.mk under its ruled title.
# The files are committed ones: a hash is taken when make reads this file,
# before any stage has run, so a build product in the list would be hashed
# as missing in a build from an empty folder and as present in the next make,
# which would then run its stage again. A missing file therefore stops make.
# $(1) settings and previous hash, $(2) files, $(3) config.mk, $(4) titles
stage_hash = $(strip $(foreach file,$(2) $(if $(4),$(3)),$(if $(wildcard $(file)),,$(error stage hash: $(file) does not exist))) \
               $(firstword $(shell { echo '$(subst ',,$(1))'; cat $(2); \
               $(if $(4),awk '/^\# --- /{keep = /$(4)/} keep' $(3);) } 2>&1 | sha1sum)))

# $(1) stamp, $(2) hash, $(3) commands
define run_stage
	@mkdir -p $(dir $(1))
	@if [ "$$(cat $(1) 2>/dev/null)" = "$(2)" ]; then \
	  echo "$(notdir $(1)) is up to date"; \
	else \
	  rm -f $(1); \
	  { $(3); } || exit 1; \
	  echo $(2) > $(1); \
	fi
endef

LANE_CONFIG := flow/wme_lane/config.mk
TOP_CONFIG  := flow/wme_top/config.mk

LANE_SYNTH_HASH := $(call stage_hash,$(DONT_USE_CELLS) $(RF_DEPTH) $(LANE_SDC) $(ORFS_ARGS),\
                     $(LANE_RTL) $(LANE_SDC) flow/lib/synth.tcl,\
                     $(LANE_CONFIG),Design|Libraries|Synthesis)
LANE_CHECK_HASH := $(call stage_hash,$(LANE_SYNTH_HASH),\
                     flow/lib/check_constraints.tcl)
LANE_FLOOR_HASH := $(call stage_hash,$(LANE_CHECK_HASH),\
                     $(FLOORPLAN_LIB) $(addprefix flow/wme_lane/,setup.tcl floorplan.tcl pdn.tcl),\
                     $(LANE_CONFIG),Floorplan)
LANE_PLACE_HASH := $(call stage_hash,$(LANE_FLOOR_HASH),\
                     $(PLACE_LIB) scripts/check_floorplan.tcl,\
                     $(LANE_CONFIG),Placement)

# =============================================================================
# wme_lane
# =============================================================================
LANE := $(call orfs,wme_lane) NUM_CORES=$(LANE_CORES) VERILOG_FILES='$(addprefix $(ROOT)/,$(LANE_RTL))' \
          SDC_FILE=$(ROOT)/$(LANE_SDC)

lane-synth:
	$(call run_stage,$(call stamps,wme_lane)/synth,$(LANE_SYNTH_HASH),\
	  $(LANE) clean_synth && \
	  $(LANE) do-yosys-canonicalize do-yosys do-1_synth)

lane-check: lane-synth
	$(call run_stage,$(call stamps,wme_lane)/check,$(LANE_CHECK_HASH),\
	  $(LANE) run RUN_SCRIPT=$(ROOT)/flow/lib/check_constraints.tcl \
	              RUN_LOG_NAME_STEM=1_3_check_constraints)

# The macro placer and the pin placer are not used: floorplan.tcl places the
# banks and every pin.
lane-floorplan: lane-check
	$(call run_stage,$(call stamps,wme_lane)/floorplan,$(LANE_FLOOR_HASH),\
	  $(LANE) do-2_1_floorplan && \
	  cp $(call results,wme_lane)/2_1_floorplan.odb $(call results,wme_lane)/2_2_floorplan_macro.odb && \
	  $(LANE) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

lane-place: lane-floorplan
	$(call run_stage,$(call stamps,wme_lane)/place,$(LANE_PLACE_HASH),\
	  $(LANE) do-3_1_place_gp_skip_io && \
	  $(LANE) run RUN_SCRIPT=$(ROOT)/flow/lib/scan_stitch.tcl \
	              RUN_LOG_NAME_STEM=3_2_scan_stitch && \
	  $(LANE) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  $(LANE) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl \
	              RUN_LOG_NAME_STEM=3_6_check_floorplan)

clean-lane:
	rm -rf $(BUILD)/wme_lane/*/asap7/wme_lane/$(VARIANT) $(call stamps,wme_lane)

# --- Views ---------------------------------------------------------------------
# LEF and Liberty from the routed lane and its extracted parasitics, so that
# the top is built to the lane's final clock latency. Each corner's Liberty is
# written in a session of its own, since a session with several corners
# loaded gives every view the slow clock-to-output. The views' SDC drives no
# clock port. The lane's back end is read here, ahead of the views' hash.
include flow/wme_lane/backend.mk

# The views come from the lane after its ECO round.
LANE_VIEWS     := $(ECO_RESULTS)
LANE_VIEWS_SDC := constraints/wme_lane_views.sdc
# The abstract leaves M6 to the top over the lane's corridor, so that the
# top's west-east nets can pass over the lanes as well as through the central
# channel. Any lane wire found there stays an obstruction.
LANE_VIEWS_HASH := $(call stage_hash,$(LANE_ECO_FINAL_HASH) $(LANE_CORRIDOR_UM),\
                     scripts/write_views.tcl flow/lib/view_limit.tcl scripts/lane_corridor.py $(LANE_VIEWS_SDC))

lane_view = $(LANE) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/scripts/write_views.tcl \
              RUN_LOG_NAME_STEM=5_views_$(1) VIEW_CORNER=$(1) \
              VIEW_SDC=$(ROOT)/$(LANE_VIEWS_SDC)

lane-views: lane-eco-final
	$(call run_stage,$(call stamps,wme_lane)/views,$(LANE_VIEWS_HASH),\
	  $(call lane_view,slow) VIEW_LEF=1 && \
	  python3 scripts/lane_corridor.py $(LANE_VIEWS)/wme_lane.lef $(LANE_VIEWS)/6_final.def \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(LANE_CORRIDOR_UM) && \
	  $(call lane_view,typ) TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' && \
	  $(call lane_view,fast))

# =============================================================================
# wme_top
# =============================================================================
TOP := $(call orfs,wme_top) NUM_CORES=$(TOP_CORES) VERILOG_FILES='$(addprefix $(ROOT)/,$(TOP_RTL))' \
         SDC_FILE=$(ROOT)/$(TOP_SDC) \
         PLL_VIEWS=$(ROOT)/$(PLL_VIEWS) \
         LANE_VIEWS=$(LANE_VIEWS)

# The top wraps the shared constraint check with its list of untimed endpoints
TOP_CHECK_LIB  := $(addprefix flow/wme_top/,untimed.tcl check_constraints.tcl)

TOP_SYNTH_HASH := $(call stage_hash,$(DONT_USE_CELLS) $(TOP_SDC) $(ORFS_ARGS),\
                    $(TOP_RTL) $(TOP_SDC) $(wildcard $(PLL_VIEWS)/wme_pll*) flow/lib/synth.tcl,\
                    $(TOP_CONFIG),Design|Libraries|Synthesis)
TOP_CHECK_HASH := $(call stage_hash,$(TOP_SYNTH_HASH) $(LANE_VIEWS_HASH),\
                    flow/lib/check_constraints.tcl $(TOP_CHECK_LIB))
TOP_FLOOR_HASH := $(call stage_hash,$(TOP_CHECK_HASH),\
                    $(FLOORPLAN_LIB) $(addprefix flow/wme_top/,setup.tcl floorplan.tcl pdn.tcl bumps.tcl bump_lib.tcl),\
                    $(TOP_CONFIG),Floorplan)
TOP_PLACE_HASH := $(call stage_hash,$(TOP_FLOOR_HASH),\
                    $(PLACE_LIB) $(addprefix flow/wme_top/,untimed.tcl place_report.tcl check_floorplan.tcl) \
                    scripts/check_floorplan.tcl,\
                    $(TOP_CONFIG),Placement)

# Yosys needs no lane views. The netlist is read into OpenROAD with them.
top-synth:
	$(call run_stage,$(call stamps,wme_top)/synth,$(TOP_SYNTH_HASH),\
	  $(TOP) clean_synth && \
	  $(TOP) do-yosys-canonicalize do-yosys)

top-check: top-synth lane-views
	$(call run_stage,$(call stamps,wme_top)/check,$(TOP_CHECK_HASH),\
	  $(TOP) do-1_synth && \
	  $(TOP) run RUN_SCRIPT=$(ROOT)/flow/wme_top/check_constraints.tcl \
	             RUN_LOG_NAME_STEM=1_3_check_constraints)

top-floorplan: top-check
	$(call run_stage,$(call stamps,wme_top)/floorplan,$(TOP_FLOOR_HASH),\
	  $(TOP) do-2_1_floorplan && \
	  cp $(call results,wme_top)/2_1_floorplan.odb $(call results,wme_top)/2_2_floorplan_macro.odb && \
	  $(TOP) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

top-place: top-floorplan
	$(call run_stage,$(call stamps,wme_top)/place,$(TOP_PLACE_HASH),\
	  $(TOP) do-3_1_place_gp_skip_io && \
	  $(TOP) run RUN_SCRIPT=$(ROOT)/flow/lib/scan_stitch.tcl \
	             RUN_LOG_NAME_STEM=3_2_scan_stitch && \
	  $(TOP) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  $(TOP) run RUN_SCRIPT=$(ROOT)/flow/wme_top/check_floorplan.tcl \
	             RUN_LOG_NAME_STEM=3_6_check_floorplan)

clean-top:
	rm -rf $(BUILD)/wme_top/*/asap7/wme_top/$(VARIANT) $(call stamps,wme_top)

# =============================================================================
# Continuous integration
# =============================================================================
.PHONY: ci
ci:
	scripts/ci.sh

# Back end of the top: clock tree, routing, GDS
-include flow/wme_top/backend.mk

# Layout targets that the sign-off command does not judge, and flat timing
include scripts/signoff.mk
include scripts/flat_timing.mk
include scripts/handoff.mk

# =============================================================================
# Sign-off
# =============================================================================
# Both levels to GDS, then the sign-off command, the scan and four-state
# simulations, flat timing and the layout checks
.PHONY: signoff
signoff: lane-views top-eco-final
	VARIANT=$(VARIANT) SIGNOFF_THREADS=$(NUM_CORES) scripts/signoff.sh
