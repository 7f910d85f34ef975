# -----------------------------------------------------------------------------
# signoff.mk
# Layout targets that the sign-off command does not judge
# -----------------------------------------------------------------------------
.PHONY: signoff-checks

# --- Inputs --------------------------------------------------------------------
# The base variant's results and sign-off runs, unless given on the command line
LANE_RESULTS   ?= $(BUILD)/wme_lane/results/asap7/wme_lane/base
TOP_RESULTS    ?= $(BUILD)/wme_top/results/asap7/wme_top/base
LANE_FINAL_ODB ?= $(LANE_RESULTS)/6_final.odb
TOP_FINAL_ODB  ?= $(TOP_RESULTS)/6_final.odb
LANE_SIGNOFF   ?= $(BUILD)/signoff/wme_lane
TOP_SIGNOFF    ?= $(BUILD)/signoff/wme_top
CHECKS_OUT     ?= $(BUILD)/checks/$(VARIANT)
CHECK_THREADS  ?= 2

halo_of = $(shell sed -n 's/^export $(2) *= *//p' $(ROOT)/flow/$(1)/config.mk)

CHECKS        := $(ROOT)/scripts/signoff
CHECK_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

# $(1) corner. The lane views are those that the top is built on.
clock_spread = SPREAD_CORNER=$(1) SIGNOFF_DIR=$(TOP_SIGNOFF) LANE_VIEWS=$(LANE_VIEWS) FLOW_HOME=$(FLOW_HOME) \
                 CHECK_REPORT=$(CHECKS_OUT)/clock_spread_$(1).rpt \
                 $(CHECK_OPENROAD) $(ROOT)/scripts/clock_spread.tcl

# $(1) check name, $(2) command. The check's status goes to the summary, and
# a failing check is listed so that the target fails after the last one.
define run_check
	@if $(2) > $(CHECKS_OUT)/$(1).log 2>&1; then status=PASS; else status=FAIL; echo $(1) >> $(CHECKS_OUT)/failed; fi; \
	  result=$$(sed -n 's/^result  //p' $(CHECKS_OUT)/$(1).rpt 2>/dev/null); \
	  case "$$result" in N/A*) status=N/A ;; "") result="no report, see $(CHECKS_OUT)/$(1).log" ;; esac; \
	  printf '%-16s %-5s %s\n' $(1) $$status "$${result#$$status}"
endef

# =============================================================================
# Checks
# =============================================================================
signoff-checks:
	@rm -rf $(CHECKS_OUT)
	@mkdir -p $(CHECKS_OUT)
	$(call run_check,outline_lane,\
	  CHECK_DESIGN=wme_lane START_ODB=$(LANE_RESULTS)/2_floorplan.odb FINAL_ODB=$(LANE_FINAL_ODB) \
	  MACRO_HALO=$(call halo_of,wme_lane,MACRO_HALO) CHECK_REPORT=$(CHECKS_OUT)/outline_lane.rpt \
	  $(CHECK_OPENROAD) $(CHECKS)/outline.tcl)
	$(call run_check,outline_top,\
	  CHECK_DESIGN=wme_top START_ODB=$(TOP_RESULTS)/2_floorplan.odb FINAL_ODB=$(TOP_FINAL_ODB) \
	  MACRO_HALO=$(call halo_of,wme_top,MACRO_HALO) PLL_HALO=$(call halo_of,wme_top,PLL_HALO) \
	  CHECK_REPORT=$(CHECKS_OUT)/outline_top.rpt \
	  $(CHECK_OPENROAD) $(CHECKS)/outline.tcl)
	$(call run_check,pin_sides_lane,\
	  CHECK_DESIGN=wme_lane FINAL_ODB=$(LANE_FINAL_ODB) CHECK_REPORT=$(CHECKS_OUT)/pin_sides_lane.rpt \
	  $(CHECK_OPENROAD) $(CHECKS)/pin_sides.tcl)
	$(call run_check,pin_sides_top,\
	  CHECK_DESIGN=wme_top FINAL_ODB=$(TOP_FINAL_ODB) CHECK_REPORT=$(CHECKS_OUT)/pin_sides_top.rpt \
	  $(CHECK_OPENROAD) $(CHECKS)/pin_sides.tcl)
	$(call run_check,pll_keep_out,\
	  FINAL_ODB=$(TOP_FINAL_ODB) CHECK_REPORT=$(CHECKS_OUT)/pll_keep_out.rpt \
	  $(CHECK_OPENROAD) $(CHECKS)/pll_keep_out.tcl)
	$(call run_check,slvt_share,\
	  LANE_FINAL_ODB=$(LANE_FINAL_ODB) TOP_FINAL_ODB=$(TOP_FINAL_ODB) CHECK_REPORT=$(CHECKS_OUT)/slvt_share.rpt \
	  $(CHECK_OPENROAD) $(CHECKS)/slvt_share.tcl)
	$(call run_check,ir_drop,\
	  python3 $(CHECKS)/ir_drop.py --lane-report $(LANE_SIGNOFF)/report.json \
	    --top-report $(TOP_SIGNOFF)/report.json --report $(CHECKS_OUT)/ir_drop.rpt)
	$(call run_check,clock_slew_lane,\
	  python3 $(CHECKS)/clock_slew.py --config signoff/wme_lane.toml --design wme_lane \
	    --signoff $(LANE_SIGNOFF) --var results=$(LANE_RESULTS) --report $(CHECKS_OUT)/clock_slew_lane.rpt)
	$(call run_check,clock_slew_top,\
	  python3 $(CHECKS)/clock_slew.py --config signoff/wme_top.toml --design wme_top \
	    --signoff $(TOP_SIGNOFF) --var results=$(TOP_RESULTS) --var lane_results=$(LANE_VIEWS) \
	    --report $(CHECKS_OUT)/clock_slew_top.rpt)
	$(call run_check,clock_spread_SS,$(call clock_spread,SS))
	$(call run_check,clock_spread_TT,$(call clock_spread,TT))
	$(call run_check,clock_spread_FF,$(call clock_spread,FF))
	@if [ -s $(CHECKS_OUT)/failed ]; then \
	  echo "signoff-checks: FAIL ($$(tr '\n' ' ' < $(CHECKS_OUT)/failed))"; exit 1; \
	fi
	@echo "signoff-checks: PASS"
