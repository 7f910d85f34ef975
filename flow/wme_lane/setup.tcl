# -----------------------------------------------------------------------------
# setup.tcl
# Session settings for every wme_lane stage
# -----------------------------------------------------------------------------

# Layer parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
