# -----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels from their final databases
# -----------------------------------------------------------------------------
.PHONY: handoff handoff-lane

# The hand-off reads the final databases of the variant and runs none of the
# flow's stages. The views are written into a folder of their own, which
# replaces the previous hand-off only once every view and the manifest exist.
HANDOFF_OUT     ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_LANE    ?= $(ECO_RESULTS)
HANDOFF_TOP     ?= $(TOP_ECO_RESULTS)

HANDOFF_NEW     := $(HANDOFF_OUT).part
HANDOFF_LOGS    := $(HANDOFF_NEW)/logs
HANDOFF_RECORDS := $(HANDOFF_LOGS)/records.tsv
HANDOFF_SCRIPT  := $(ROOT)/scripts/handoff_views.tcl
PYTHON_EXE      ?= python3

# --- Inputs --------------------------------------------------------------------
# The lane's abstract and Liberty are the views that the top was built with
PLL_INPUTS  := $(addprefix $(PLL_VIEWS)/,wme_pll.lef wme_pll_model.sv wme_pll_ss.lib wme_pll_tt.lib wme_pll_ff.lib)
LANE_INPUTS := $(addprefix $(HANDOFF_LANE)/,6_final.odb 6_final.v 6_final.gds wme_lane.lef \
                 wme_lane_slow.lib wme_lane_typ.lib wme_lane_fast.lib)
TOP_INPUTS  := $(addprefix $(HANDOFF_TOP)/,6_final.odb 6_final.v 6_final.gds)

# --- Corners -------------------------------------------------------------------
HANDOFF_CORNERS := ss tt ff
lane_view_ss    := slow
lane_view_tt    := typ
lane_view_ff    := fast
kit_libs_ss     := WC_NLDM_LIB_FILES
kit_libs_tt     := TC_NLDM_LIB_FILES
kit_libs_ff     := BC_NLDM_LIB_FILES

# The ORFS make expands these lists, so each $$ stays for it. The top reads
# the PLL and lane Liberty of the hand-off itself.
lane_libs = '$$($(kit_libs_$(1))) $$(ADDITIONAL_LIBS)'
top_libs  = '$$($(kit_libs_$(1))) $$(SRAM_LIBS) $(HANDOFF_NEW)/wme_pll_$(1).lib $(HANDOFF_NEW)/wme_lane_$(1).lib'

# =============================================================================
# Steps
# =============================================================================
# The folder that the hand-off replaces must hold a manifest, so that no
# other folder is removed.
# $(1) inputs
define handoff_start
	@if [ -e $(HANDOFF_OUT) ] && [ ! -f $(HANDOFF_OUT)/manifest.txt ]; then \
	  echo "handoff: FAIL $(HANDOFF_OUT) exists and holds no hand-off manifest"; exit 1; \
	fi
	@rm -rf $(HANDOFF_NEW)
	@mkdir -p $(HANDOFF_LOGS)
	@missing=0; \
	for input in $(1); do \
	  if [ ! -s $$input ]; then echo "handoff: FAIL $$input is missing or empty"; missing=1; fi; \
	done; \
	exit $$missing
endef

# $(1) view, $(2) stage, $(3) command, $(4) source
record = printf '%s\t%s\t%s\t%s\n' '$(1)' '$(2)' '$(3)' '$(patsubst $(ROOT)/%,%,$(4))' >> $(HANDOFF_RECORDS)

# $(1) source, $(2) view, $(3) stage, $(4) command that wrote the source
handoff_copy = cp $(1) $(HANDOFF_NEW)/$(2) && $(call record,$(2),$(3),$(4); cp,$(1))

# $(1) level invocation, $(2) log name, $(3) settings
handoff_session = echo "handoff: $(2)" && \
                  $(1) NUM_CORES=$(HANDOFF_THREADS) HANDOFF_OUT=$(HANDOFF_NEW) \
                    RESULTS_DIR=$(HANDOFF_LOGS) LOG_DIR=$(HANDOFF_LOGS) \
                    REPORTS_DIR=$(HANDOFF_LOGS) OBJECTS_DIR=$(HANDOFF_LOGS) \
                    run RUN_SCRIPT=$(HANDOFF_SCRIPT) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null || \
                  { tail -n 20 $(HANDOFF_LOGS)/$(2).log; echo "handoff: FAIL $(2)"; exit 1; }

# --- PLL -------------------------------------------------------------------------
define handoff_pll
	@$(foreach view,$(notdir $(PLL_INPUTS)),\
	  $(call handoff_copy,$(PLL_VIEWS)/$(view),$(view),repository,written by hand) &&) true
endef

# --- wme_lane ------------------------------------------------------------------
define handoff_lane
	@$(call handoff_copy,$(HANDOFF_LANE)/6_final.v,wme_lane.v,lane-eco-final,write_verilog in 6_report)
	@$(call handoff_copy,$(HANDOFF_LANE)/wme_lane.lef,wme_lane.lef,lane-views,\
	  write_abstract_lef -bloat_occupied_layers; lane_corridor.py $(LANE_CORRIDOR_UM))
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  $(PYTHON_EXE) scripts/handoff_liberty.py $(HANDOFF_LANE)/wme_lane_$(lane_view_$(corner)).lib \
	    $(HANDOFF_NEW)/wme_lane_$(corner).lib wme_lane_$(corner) > /dev/null && \
	  $(call record,wme_lane_$(corner).lib,lane-views,write_timing_model in write_views.tcl with 6_final.spef; \
	    add_slew_limit; handoff_liberty.py wme_lane_$(corner),$(HANDOFF_LANE)/wme_lane_$(lane_view_$(corner)).lib) &&) true
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_session,$(LANE),wme_lane_$(corner),HANDOFF_STEP=corner HANDOFF_CORNER=$(corner) \
	    HANDOFF_ODB=$(HANDOFF_LANE)/6_final.odb HANDOFF_LIBS=$(call lane_libs,$(corner))) && \
	  $(call record,wme_lane_$(corner).spef,handoff,extract_parasitics; write_spef,$(HANDOFF_LANE)/6_final.odb) &&) true
	@$(foreach mode,func shift,\
	  $(call handoff_session,$(LANE),wme_lane_$(mode)_sdc,HANDOFF_STEP=sdc HANDOFF_MODE=$(mode) \
	    HANDOFF_ODB=$(HANDOFF_LANE)/6_final.odb HANDOFF_LIBS=$(call lane_libs,ss) \
	    HANDOFF_SPEF=$(HANDOFF_NEW)/wme_lane_ss.spef HANDOFF_SDC=$(ROOT)/constraints/wme_lane_$(mode).sdc) && \
	  $(call record,wme_lane_$(mode).sdc,handoff,read_sdc wme_lane_$(mode).sdc at SS; write_sdc,\
	    $(HANDOFF_LANE)/6_final.odb) &&) true
endef

# --- wme_top -------------------------------------------------------------------
# The final stage merges the lane GDS into the top's, and the check compares
# the merged cell with the lane's own GDS.
define handoff_top
	@cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF_NEW)/wme_top.gds
	@echo "handoff: wme_top_gds"
	@$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_NEW)/wme_top.gds $(HANDOFF_LANE)/6_final.gds \
	  > $(HANDOFF_LOGS)/wme_top_gds.log || { cat $(HANDOFF_LOGS)/wme_top_gds.log; exit 1; }
	@$(call record,wme_top.gds,top-final,def2stream with the lane GDS in 6_1_merge; cp; handoff_gds.py,\
	  $(HANDOFF_TOP)/6_final.gds)
	@$(call handoff_copy,$(HANDOFF_TOP)/6_final.v,wme_top.v,top-eco-final,write_verilog in 6_report)
	@$(call handoff_session,$(TOP),wme_top_abstract,HANDOFF_STEP=abstract HANDOFF_ODB=$(HANDOFF_TOP)/6_final.odb)
	@$(call record,wme_top.lef,handoff,write_abstract_lef -bloat_occupied_layers,$(HANDOFF_TOP)/6_final.odb)
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_session,$(TOP),wme_top_$(corner),HANDOFF_STEP=corner HANDOFF_CORNER=$(corner) \
	    HANDOFF_ODB=$(HANDOFF_TOP)/6_final.odb HANDOFF_LIBS=$(call top_libs,$(corner)) \
	    HANDOFF_SDC=$(ROOT)/$(TOP_SDC)) && \
	  $(call record,wme_top_$(corner).spef,handoff,extract_parasitics; write_spef,$(HANDOFF_TOP)/6_final.odb) && \
	  $(call record,wme_top_$(corner).lib,handoff,write_timing_model from $(notdir $(TOP_SDC)) with wme_top_$(corner).spef; add_slew_limit,\
	    $(HANDOFF_TOP)/6_final.odb) &&) true
	@$(foreach mode,func shift capture,\
	  $(call handoff_session,$(TOP),wme_top_$(mode)_sdc,HANDOFF_STEP=sdc HANDOFF_MODE=$(mode) \
	    HANDOFF_ODB=$(HANDOFF_TOP)/6_final.odb HANDOFF_LIBS=$(call top_libs,ss) \
	    HANDOFF_SPEF=$(HANDOFF_NEW)/wme_top_ss.spef HANDOFF_SDC=$(ROOT)/constraints/wme_top_$(mode).sdc) && \
	  $(call record,wme_top_$(mode).sdc,handoff,read_sdc wme_top_$(mode).sdc at SS; write_sdc,\
	    $(HANDOFF_TOP)/6_final.odb) &&) true
endef

# --- Manifest ------------------------------------------------------------------
define handoff_finish
	@$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF_NEW) $(HANDOFF_RECORDS) $(VARIANT)
	@rm -rf $(HANDOFF_OUT)
	@mv $(HANDOFF_NEW) $(HANDOFF_OUT)
	@echo "handoff: PASS $(HANDOFF_OUT)"
endef

# =============================================================================
# Targets
# =============================================================================
handoff:
	$(call handoff_start,$(PLL_INPUTS) $(LANE_INPUTS) $(TOP_INPUTS))
	$(handoff_pll)
	$(handoff_lane)
	$(handoff_top)
	$(handoff_finish)

# The lane's views alone, for a lane finished ahead of the top
handoff-lane:
	$(call handoff_start,$(LANE_INPUTS))
	$(handoff_lane)
	$(handoff_finish)
