# -----------------------------------------------------------------------------
# eco.tcl
# Extracted timing of one corner around the ECO round
# -----------------------------------------------------------------------------
# One corner a session, as in sign-off, since with several corners loaded a
# generated clock's latency mixes them.
source $::env(SCRIPTS_DIR)/load.tcl
if { [llength $::env(CORNERS)] != 1 } {
  error "eco.tcl times one corner a session, got CORNERS = $::env(CORNERS)"
}
load_design $::env(ECO_DATABASE) 5_route.sdc
set_propagated_clock [all_clocks]

# Extracted parasitics
# Extraction re-encodes every signal wire of the session's database and drops
# the router's patches, so this session never writes the database.
set spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_DATABASE)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# Figures
set when [expr { [string match 5_route* $::env(ECO_DATABASE)] ? "before" : "after" }]
set report [open $::env(REPORTS_DIR)/7_eco.rpt a]
puts $report [format "%-6s %-4s  setup %7.1f ps  tns %9.1f ps  hold %7.1f ps  hold_tns %9.1f ps  slew %d  cap %d" \
  $when $::env(CORNERS) \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $report
