# -----------------------------------------------------------------------------
# eco.tcl
# ECO round on the routed wme_lane database
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Supplies of changed cells
global_connect

orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
