# -----------------------------------------------------------------------------
# check_constraints.tcl
# Constraint check of wme_top with its untimed endpoints
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] untimed.tcl]

# The shared check stops on any finding. Its own report is kept, and only
# the findings that the list does not explain stop the flow here.
set failed [catch { source $::env(FLOW_LIB)/check_constraints.tcl } message]
if { $failed } {
  if { ![info exists setup_problems] } {
    error $message
  }
  set unexplained [concat [unexplained_sdc_messages $sdc_problems] \
                          [unexplained_findings $setup_problems]]
  foreach line $unexplained {
    puts "Constraint check: $line"
  }
  set report [open $::env(REPORTS_DIR)/1_3_check_constraints.rpt a]
  puts $report "unexplained       [llength $unexplained]"
  close $report
  if { [llength $unexplained] > 0 } {
    error "constraint check failed: [llength $unexplained] findings not on the untimed list"
  }
  puts "Constraint check passed with the listed untimed endpoints"
}
