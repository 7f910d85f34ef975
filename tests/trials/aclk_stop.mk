# -----------------------------------------------------------------------------
# aclk_stop.mk
# Trial of the aclk chain's stop, read with the Makefile
# -----------------------------------------------------------------------------
# make -f Makefile -f tests/trials/aclk_stop.mk aclk-stop-trial
# runs aclk_stop.tcl in the top's clock tree stage settings on the stage's
# result in build/, with its log in build/trials/aclk_stop.
# A target 1,000 ps later was still in reach (37 buffers on the release
# build of release 1.1, about 31 ps a buffer), so the trial moves it 3,000 ps.
TRIAL_OFFSET_PS ?= 3000
TRIAL_DIR       := $(BUILD)/trials/aclk_stop

.PHONY: aclk-stop-trial
aclk-stop-trial:
	@rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)
	$(TOP_BACKEND) NUM_CORES=1 RESULTS_DIR=$(call results,wme_top) \
	  LOG_DIR=$(TRIAL_DIR) REPORTS_DIR=$(TRIAL_DIR) OBJECTS_DIR=$(TRIAL_DIR) \
	  TRIAL_OFFSET_PS=$(TRIAL_OFFSET_PS) \
	  run RUN_SCRIPT=$(ROOT)/tests/trials/aclk_stop.tcl RUN_LOG_NAME_STEM=aclk_stop > /dev/null 2>&1; true
	@grep -E "^aclk_stop:" $(TRIAL_DIR)/aclk_stop.log || { tail -n 20 $(TRIAL_DIR)/aclk_stop.log; exit 1; }
	@grep -q "^aclk_stop: PASS" $(TRIAL_DIR)/aclk_stop.log
