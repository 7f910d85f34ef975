# -----------------------------------------------------------------------------
# setup.tcl
# Session settings for every wme_top stage
# -----------------------------------------------------------------------------

# Layer parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
