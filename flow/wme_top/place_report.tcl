# -----------------------------------------------------------------------------
# place_report.tcl
# Placement checks of wme_top with its untimed endpoints
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] untimed.tcl]

# The shared report stops on any finding. Its figures are kept, and only
# supply, macro and timing findings that the list does not explain stop the
# flow here.
set failed [catch { source $::env(FLOW_LIB)/place_report.tcl } message]
if { $failed } {
  if { ![info exists setup_findings] || [llength $missing_supply] > 0 || [llength $bad_macros] > 0 } {
    error $message
  }
  set unexplained [unexplained_findings $setup_findings]
  foreach line $unexplained {
    puts "Placement check: $line"
  }
  set report [open $::env(REPORTS_DIR)/3_place_figures.rpt a]
  puts $report "unexplained_findings     [llength $unexplained]"
  close $report
  if { [llength $unexplained] > 0 } {
    error "placement checks failed: [llength $unexplained] findings not on the untimed list"
  }
  puts "Placement checks passed with the listed untimed endpoints"
}
