# -----------------------------------------------------------------------------
# write_views.tcl
# Liberty view of a placed partition at one corner
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl

# One corner a session
# With several corners loaded, every view gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# The model would otherwise include the clock's source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

if { [env_var_equals VIEW_LEF 1] } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
