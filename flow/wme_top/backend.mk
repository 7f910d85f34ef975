# -----------------------------------------------------------------------------
# backend.mk
# Clock tree, routing and GDS of wme_top
# -----------------------------------------------------------------------------
.PHONY: top-cts top-route top-final top-eco top-eco-close top-eco-final

# The back-end settings are passed to these targets alone, so the stages up to
# placement keep their hashes and their results.

# --- Clock tree ----------------------------------------------------------------
# Timing repair runs in clock_repair.tcl, after the constraints are read again
# with the tree built, so that the port delays count from the mean arrival.
# The tree builder balances the clock gates and the lane clk pins, which it
# treats as macro sinks, against the registers and counts the lanes'
# insertion delay from their Liberty. Clock gates cluster only within 40 um,
# since a leaf buffer across the cluster broke the clock slew limit.
TOP_CTS_SETTINGS := SKIP_CTS_REPAIR_TIMING=1 \
                    POST_CTS_TCL=$(ROOT)/flow/wme_top/clock_repair.tcl \
                    TOP_SDC_FILE=$(ROOT)/$(TOP_SDC) \
                    CTS_ARGS='-sink_clustering_enable -repair_clock_nets \
                              -buf_list BUFx12_ASAP7_75t_L \
                              -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
                              -macro_clustering_max_diameter 40' \
                    SETUP_SLACK_MARGIN=10 \
                    HOLD_SLACK_MARGIN=10

# --- Routing -------------------------------------------------------------------
# ASAP7 has no antenna rules, so no repair runs. The global router sees M8
# with no capacity, so that it keeps M7 open over the lanes. It may end with
# overflow: the last few hundred around the west lanes' carry pins did not
# clear in ten rounds, and twenty rounds ended with more. Detailed routing
# then has to clear them, and its violation count decides the stage. Its
# first three rounds over the whole top took over an hour on six threads, so
# it stops after twenty rounds, and what is left shows in sign-off's DRC.
# The repair after global routing aims 15% of slew and 10% of capacitance
# inside the limits, as the lane's does: without margins, the closing run's
# routed top read 31 pins over the slew limit at SS on its extracted
# parasitics, most on long nets across the north lanes and in the central
# channel, and the first ECO round's buffers on them left 631 router
# violations there.
TOP_ROUTE_SETTINGS := GLOBAL_ROUTE_ARGS='-congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose' \
                      DETAILED_ROUTE_END_ITERATION=20 \
                      SETUP_SLACK_MARGIN=10 \
                      HOLD_SLACK_MARGIN=10 \
                      SLEW_MARGIN=15 \
                      CAP_MARGIN=10 \
                      SKIP_ANTENNA_REPAIR=1 \
                      SKIP_ANTENNA_REPAIR_POST_DRT=1 \
                      PRE_GLOBAL_ROUTE_TCL=$(ROOT)/flow/wme_top/global_route.tcl \
                      LANE_CORRIDOR_UM=$(LANE_CORRIDOR_UM) \
                      PRE_DETAIL_ROUTE_TCL=$(ROOT)/flow/wme_top/detail_route.tcl

# --- Finishing -----------------------------------------------------------------
# Filler cells only, since decap cells placed after routing can break spacing
# to the signal wires. The lanes' GDS is merged from their routed run. The
# kit has no SRAM layout and the PLL has none, so those cells stay empty. The
# static drop is left to sign-off, which feeds the grid at the bumps.
TOP_FINAL_SETTINGS := FILL_CELLS='$(foreach vt,L R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))' \
                      ADDITIONAL_GDS=$(LANE_VIEWS)/6_final.gds \
                      GDS_ALLOW_EMPTY='fakeram.*|wme_pll' \
                      PWR_NETS_VOLTAGES= \
                      GND_NETS_VOLTAGES=

# --- Stage hashes --------------------------------------------------------------
TOP_CTS_HASH   := $(call stage_hash,$(TOP_PLACE_HASH) $(TOP_CTS_SETTINGS),\
                    $(addprefix flow/wme_top/,clock.tcl clock_repair.tcl hold_corner.tcl hold_mode.tcl) flow/lib/clock_tree.tcl \
                    $(TOP_SDC) $(addprefix constraints/wme_top_,test.sdc shift.sdc capture.sdc),\
                    $(TOP_CONFIG),Clock tree)
TOP_ROUTE_HASH := $(call stage_hash,$(TOP_CTS_HASH) $(TOP_ROUTE_SETTINGS),\
                    $(addprefix flow/wme_top/,global_route.tcl route_layers.tcl detail_route.tcl) $(TOP_CONFIG))
# The lane's GDS enters by the lane views' hash, which the route hash holds:
# hashed as a file, it was missing when make read the Makefile in the
# closing run of feef73d, and a second make ran the final and ECO stages
# again.
TOP_FINAL_HASH := $(call stage_hash,$(TOP_ROUTE_HASH) $(TOP_FINAL_SETTINGS) $(LANE_VIEWS_HASH),\
                    $(TOP_CONFIG))

TOP_BACKEND = $(TOP) $(TOP_CTS_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_FINAL_SETTINGS)

# =============================================================================
# Targets
# =============================================================================
# $(1) scan mode, $(2) corner
top_hold_mode = $(TOP_BACKEND) CORNERS=$(2) HOLD_MODE_SDC=$(ROOT)/constraints/wme_top_$(1).sdc \
                  run RUN_SCRIPT=$(ROOT)/flow/wme_top/hold_mode.tcl RUN_LOG_NAME_STEM=4_4_hold_$(1)_$(2)

# Hold is repaired again at each corner alone, as sign-off times it, in the
# functional mode and then in the scan modes (hold_mode.tcl)
top-cts: top-place
	$(call run_stage,$(call stamps,wme_top)/cts,$(TOP_CTS_HASH),\
	  $(TOP_BACKEND) do-4_1_cts do-4_cts && \
	  $(TOP_BACKEND) CORNERS=slow run RUN_SCRIPT=$(ROOT)/flow/wme_top/hold_corner.tcl \
	                 RUN_LOG_NAME_STEM=4_2_hold_slow && \
	  $(TOP_BACKEND) CORNERS=fast run RUN_SCRIPT=$(ROOT)/flow/wme_top/hold_corner.tcl \
	                 RUN_LOG_NAME_STEM=4_3_hold_fast && \
	  $(call top_hold_mode,shift,slow) && $(call top_hold_mode,shift,fast))

top-route: top-cts
	$(call run_stage,$(call stamps,wme_top)/route,$(TOP_ROUTE_HASH),\
	  $(TOP_BACKEND) do-5_1_grt do-5_2_route)

top-final: top-route
	$(call run_stage,$(call stamps,wme_top)/final,$(TOP_FINAL_HASH),\
	  $(TOP_BACKEND) do-5_3_fillcell do-5_route do-5_route.sdc && \
	  $(TOP_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	  $(TOP_BACKEND) do-gds)

# --- ECO -----------------------------------------------------------------------
# The rounds of the lane's ECO stage (flow/wme_lane/backend.mk) on the routed
# top. The result is filled and finished in a variant of its own, which
# sign-off and the hand-off read.
TOP_ECO_VARIANT := $(VARIANT)_eco
TOP_ECO_RESULTS := $(BUILD)/wme_top/results/asap7/wme_top/$(TOP_ECO_VARIANT)
TOP_ECO_REPORT  := $(BUILD)/wme_top/reports/asap7/wme_top/$(VARIANT)/7_eco.rpt

# Two rounds. Without margins one round judged its changed nets by
# placement estimates and saw +0.2 ps where the routed result read -7.3 ps,
# with 36 slew misses left, so each round aims 15 ps and 10% of slew beyond
# the limits, and the second starts from the first's extracted result. On
# the top r2 the rounds gave -35.9, -6.2 and +8.1 ps with 69, 13 and 7 slew
# pins over. A third round there resized one cell: repair_design reported
# its 49 slew misses at the 10% margin as repaired without a move. On the
# top r1 the second round ended with 9 router violations after the router's
# pin-access retry, and the stage then fails (runs/closure.rst, section 10).
# The rounds' incremental global routes use the routing stage's layers and
# capacities (route_layers.tcl) and their detailed routes its layer range
# (detail_route.tcl), since the routed database keeps only the latter. A
# round whose incremental route leaves violations routes the whole top again
# (eco_lib.tcl): the closing run's first round stood at 631 violations in the
# central channel from its fourth iteration to its twentieth.
# The rounds repair hold at the lanes' inputs against 23 ps of uncertainty
# at the lanes' clock pins, the SDC's 8 ps and 15 ps for the variation that
# the lane's views leave out. In the closing run of 43e395b the top read
# +11.5 ps at FF into u_lane2/carry_in[21] through the view and -0.6 ps in
# flat timing. Of the 12.1 ps, 8.8 ps are the 5% derates on the lane's own
# clock path (136 ps) and input path (40 ps), and the rest is the view's
# clock pin slew. Scaled to the lane's latest register clock at FF (158 ps)
# the derates give 9.9 ps, and 15 ps covers both parts.
TOP_LANE_HOLD_UNCERTAINTY := 23

TOP_ECO_SETTINGS   := ECO_SETUP_MARGIN=15 ECO_SLEW_MARGIN=10 \
                      ECO_GLOBAL_ROUTE_TCL=$(ROOT)/flow/wme_top/route_layers.tcl \
                      ECO_DETAIL_ROUTE_TCL=$(ROOT)/flow/wme_top/detail_route.tcl \
                      ECO_FULL_ROUTE_ON_VIOLATIONS=1 \
                      ECO_PARTITION_MASTER=wme_lane ECO_PARTITION_CLOCK_PIN=clk \
                      ECO_PARTITION_HOLD_UNCERTAINTY=$(TOP_LANE_HOLD_UNCERTAINTY)

# A third round judges slew on the extracted parasitics alone (eco_slew.tcl),
# aiming 1% below the limit: it resizes each driver whose own output is over
# it, and lists loads that are over it behind a driver that meets it. On the
# top r2 it resized the 8 drivers in the band (the 5 of them over 320 ps came
# to 217-248 ps on the same parasitics).
TOP_SLEW_ROUND     := ECO_SLEW_MARGIN=1
# A window round after the first delays the port registers that arrive more
# than the window less 10 ps before their clock's mean, so that the repair
# round after it sees the new arrivals (eco_window.tcl). The top r7 met every
# other check with u_egress.credit_return 55.5 ps early against 53.3 ps.
# A port register that arrives more than the window less 10 ps after the
# mean takes its clock from above its leaf buffer, and where that is not
# enough the clock buffers above it are sized up. A clock gate whose enable
# misses setup gets a copy of the enable's gate at the clock gate
# (eco_gate_clone.tcl). The routed top of 1fc7ec8 read u_aligner.ingress_data
# [119..126] up to 61.4 ps late against 53.3 ps, and -45.2 ps of setup at SS
# into the enable of the egress port registers' clock gate after two repair
# rounds. On that database, sizing four buffers of the aligner's branch was
# estimated to gain 19.7 ps and gained 3.1 ps once routed, since the
# incremental route lengthened each changed clock net; the clone read
# -11.7 ps once routed. Moving the registers above their leaf buffers put the
# latest port register at +23.7 ps on the session's estimate, and the hold
# it took from the moved registers' scan and data paths (-16.1 ps at FF) is
# left to the repair round after it, which times scan paths with
# scan_enable free.
TOP_WINDOW_ROUND   := ECO_WINDOW_MARGIN=10
TOP_ECO_HASH       := $(call stage_hash,$(TOP_FINAL_HASH) $(TOP_ECO_SETTINGS) $(TOP_SLEW_ROUND) $(TOP_WINDOW_ROUND),\
                        $(ECO_LIB) flow/lib/eco_slew.tcl flow/lib/slew_pins.tcl \
                        flow/lib/eco_window.tcl flow/lib/eco_gate_clone.tcl flow/lib/port_window.tcl \
                        flow/lib/window_report.tcl)
# Closing rounds. After the rounds above, while the last extracted figures
# miss setup, hold, slew or capacitance at a corner (eco_met.sh), another
# repair round and a slew round run on the result, up to TOP_CLOSING_ROUNDS
# times. The make signoff of e88a966 from an empty folder ended the rounds
# above at -6.1 ps of setup at SS on one endpoint (TNS -6.1 ps), after the
# second round's repair had estimated +17.3 ps: each round's changed nets are
# judged by placement estimates, and what the margin does not cover is left
# for the next round on extracted parasitics (runs/closure.rst, section 19).
# On that build a closing round swapped pins on 3 cells and read -1.2 ps; a
# second swapped pins on 3 more, estimated +16.4 ps and read -10.2 ps (TNS
# -30.0 ps). Over the rounds of that build the repair's estimate read 17 to
# 50 ps better than the extraction after it (+20.5 against -29.5, +17.3
# against -6.1, +16.0 against -1.2, +16.4 against -10.2 ps). Two causes are
# taken up here (runs/closure.rst, section 20):
# - The placement estimate of the signal nets of 2 fF and more held 16% less
#   wire capacitance than the extraction on the same database (ratio 1.19).
#   Each closing round first measures that ratio on its input (eco_rc.tcl),
#   and its repair session estimates the changed nets with the signal wire
#   capacitance scaled by it (eco_wire_rc.tcl). With the 15 ps margin alone
#   this left the first closing round at -1.2 ps, as before.
# - The margin. Closing rounds repair to 40 ps (ECO_SETUP_MARGIN), which
#   covers the 27 ps that the estimate read over the extraction in the
#   rounds with a 15 ps margin that ended closest to met. On the e88a966
#   build one such round changed 109 nets (19 buffers, 27 cells resized),
#   estimated +40.2 ps and read +13.2 ps at SS, hold +1.1 ps at FF.
# A round whose result reads worse than its input (worst setup lower, hold
# lower and negative, or more slew and capacitance misses) is set aside: its
# input is restored and the rounds end.
# The stage starts each time from the rounds' saved result (7_eco_open.*),
# so that running it again repeats it.
TOP_CLOSING_ROUNDS := 2
TOP_ECO_RC         := $(call results,wme_top)/7_eco_rc.txt
TOP_ECO_BEST        = $(call results,wme_top)/7_eco_best
TOP_CLOSING_REPAIR := ECO_SETUP_MARGIN=40 LAYER_PARASITICS_FILE=$(ROOT)/flow/lib/eco_wire_rc.tcl \
                      ECO_BLOCK_PARASITICS_FILE=$(ROOT)/flow/wme_top/setup.tcl ECO_RC_FILE=$(TOP_ECO_RC)
TOP_ECO_CLOSE_HASH := $(call stage_hash,$(TOP_ECO_HASH) $(TOP_CLOSING_ROUNDS) $(TOP_CLOSING_REPAIR),\
                        flow/lib/eco_met.sh flow/lib/eco_rc.tcl flow/lib/eco_wire_rc.tcl)
TOP_ECO_FINAL_HASH := $(call stage_hash,$(TOP_ECO_CLOSE_HASH),\
                        $(addprefix flow/wme_top/,backend.mk bumps_west.tcl bumps_lanes.tcl bump_lib.tcl))

TOP_ECO_BACKEND = $(TOP_BACKEND) $(TOP_ECO_SETTINGS) NUM_CORES=$(TOP_ECO_CORES)

# $(1) database, $(2) corner, $(3) round's log suffix
top_eco_timing = $(TOP_ECO_BACKEND) CORNERS=$(2) ECO_DATABASE=$(1).odb \
                   run RUN_SCRIPT=$(ROOT)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=7_eco_$(1)_$(2)$(3)
top_eco_window = $(TOP_ECO_BACKEND) CORNERS=$(1) ECO_DATABASE=7_eco.odb \
                   run RUN_SCRIPT=$(ROOT)/flow/lib/window_report.tcl RUN_LOG_NAME_STEM=7_eco_window_$(1)

top-eco: top-final
	$(call run_stage,$(call stamps,wme_top)/eco,$(TOP_ECO_HASH),\
	  rm -f $(TOP_ECO_REPORT) $(TOP_ECO_OPEN).odb $(TOP_ECO_OPEN).spef $(TOP_ECO_OPEN).rpt && \
	  $(call top_eco_timing,5_route,slow) && $(call top_eco_timing,5_route,fast) && \
	  $(TOP_ECO_BACKEND) run RUN_SCRIPT=$(ROOT)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route && \
	  $(call top_eco_timing,7_eco,slow) && $(call top_eco_timing,7_eco,fast) && \
	  $(TOP_ECO_BACKEND) ECO_DATABASE=7_eco.odb CORNERS=slow $(TOP_WINDOW_ROUND) \
	    run RUN_SCRIPT=$(ROOT)/flow/lib/eco_window.tcl RUN_LOG_NAME_STEM=7_eco_route_window && \
	  $(call top_eco_timing,7_eco,slow,_w) && $(call top_eco_timing,7_eco,fast,_w) && \
	  $(TOP_ECO_BACKEND) ECO_DATABASE=7_eco.odb \
	    run RUN_SCRIPT=$(ROOT)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route_2 && \
	  $(call top_eco_timing,7_eco,slow,_2) && $(call top_eco_timing,7_eco,fast,_2) && \
	  $(TOP_ECO_BACKEND) ECO_DATABASE=7_eco.odb $(TOP_SLEW_ROUND) \
	    run RUN_SCRIPT=$(ROOT)/flow/lib/eco_slew.tcl RUN_LOG_NAME_STEM=7_eco_route_3 && \
	  $(call top_eco_timing,7_eco,slow,_3) && $(call top_eco_timing,7_eco,fast,_3) && \
	  $(call top_eco_window,slow) && $(call top_eco_window,fast))

TOP_ECO_OPEN = $(call results,wme_top)/7_eco_open

top-eco-close: top-eco
	$(call run_stage,$(call stamps,wme_top)/eco_close,$(TOP_ECO_CLOSE_HASH),\
	  if [ ! -f $(TOP_ECO_OPEN).odb ]; then \
	    cp $(call results,wme_top)/7_eco.odb $(TOP_ECO_OPEN).odb && \
	    cp $(call results,wme_top)/7_eco.spef $(TOP_ECO_OPEN).spef && \
	    cp $(TOP_ECO_REPORT) $(TOP_ECO_OPEN).rpt || exit 1; \
	  fi && \
	  cp $(TOP_ECO_OPEN).odb $(call results,wme_top)/7_eco.odb && \
	  cp $(TOP_ECO_OPEN).spef $(call results,wme_top)/7_eco.spef && \
	  cp $(TOP_ECO_OPEN).rpt $(TOP_ECO_REPORT) && \
	  for round in $(shell seq $(TOP_CLOSING_ROUNDS)); do \
	    flow/lib/eco_met.sh $(TOP_ECO_REPORT); met=$$?; \
	    if [ $$met = 0 ]; then break; fi; \
	    if [ $$met != 1 ]; then exit 1; fi; \
	    before=$$(flow/lib/eco_met.sh --worst $(TOP_ECO_REPORT)) || exit 1; \
	    echo "closing round $$round: input $$before" >> $(TOP_ECO_REPORT) && \
	    cp $(call results,wme_top)/7_eco.odb $(TOP_ECO_BEST).odb && \
	    cp $(call results,wme_top)/7_eco.spef $(TOP_ECO_BEST).spef && \
	    grep '^after ' $(TOP_ECO_REPORT) | grep -v '^after the' | tail -2 > $(TOP_ECO_BEST).rpt && \
	    $(TOP_ECO_BACKEND) CORNERS=slow ECO_DATABASE=7_eco.odb ECO_RC_FILE=$(TOP_ECO_RC) \
	      run RUN_SCRIPT=$(ROOT)/flow/lib/eco_rc.tcl RUN_LOG_NAME_STEM=7_eco_rc_c$$round && \
	    cat $(TOP_ECO_RC) >> $(TOP_ECO_REPORT) && \
	    $(TOP_ECO_BACKEND) ECO_DATABASE=7_eco.odb $(TOP_CLOSING_REPAIR) \
	      run RUN_SCRIPT=$(ROOT)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route_c$$round && \
	    $(call top_eco_timing,7_eco,slow,_c$$round) && $(call top_eco_timing,7_eco,fast,_c$$round) && \
	    $(TOP_ECO_BACKEND) ECO_DATABASE=7_eco.odb $(TOP_SLEW_ROUND) \
	      run RUN_SCRIPT=$(ROOT)/flow/lib/eco_slew.tcl RUN_LOG_NAME_STEM=7_eco_route_s$$round && \
	    $(call top_eco_timing,7_eco,slow,_s$$round) && $(call top_eco_timing,7_eco,fast,_s$$round) && \
	    $(call top_eco_window,slow) && $(call top_eco_window,fast) || exit 1; \
	    after=$$(flow/lib/eco_met.sh --worst $(TOP_ECO_REPORT)) || exit 1; \
	    worse=$$(echo "$$before $$after" | awk '{ print ($$10 < $$3 || ($$12 < 0 && $$12 < $$5) || $$14 > $$7) ? 1 : 0 }'); \
	    if [ "$$worse" = 1 ]; then \
	      echo "closing round $$round set aside: $$after against the input $$before; the input restored" >> $(TOP_ECO_REPORT) && \
	      cp $(TOP_ECO_BEST).odb $(call results,wme_top)/7_eco.odb && \
	      cp $(TOP_ECO_BEST).spef $(call results,wme_top)/7_eco.spef && \
	      cat $(TOP_ECO_BEST).rpt >> $(TOP_ECO_REPORT) && \
	      $(call top_eco_window,slow) && $(call top_eco_window,fast) || exit 1; \
	      break; \
	    fi; \
	  done; \
	  flow/lib/eco_met.sh $(TOP_ECO_REPORT) >> $(TOP_ECO_REPORT); true)

top-eco-final: top-eco-close
	$(call run_stage,$(call stamps,wme_top)/eco_final,$(TOP_ECO_FINAL_HASH),\
	  rm -rf $(TOP_ECO_RESULTS) && mkdir -p $(TOP_ECO_RESULTS) && \
	  cp $(call results,wme_top)/1_2_yosys.v $(call results,wme_top)/3_2_scan_order.txt $(TOP_ECO_RESULTS)/ && \
	  cp $(call results,wme_top)/7_eco.odb $(TOP_ECO_RESULTS)/5_route.odb && \
	  cp $(call results,wme_top)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc && \
	  $(TOP_ECO_BACKEND) FLOW_VARIANT=$(TOP_ECO_VARIANT) run \
	    RUN_SCRIPT=$(ROOT)/flow/wme_top/bumps_west.tcl RUN_LOG_NAME_STEM=5_4_bumps_west && \
	  $(TOP_ECO_BACKEND) FLOW_VARIANT=$(TOP_ECO_VARIANT) run \
	    RUN_SCRIPT=$(ROOT)/flow/wme_top/bumps_lanes.tcl RUN_LOG_NAME_STEM=5_5_bumps_lanes && \
	  $(TOP_ECO_BACKEND) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	  $(TOP_ECO_BACKEND) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-gds)
