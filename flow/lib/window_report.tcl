# -----------------------------------------------------------------------------
# window_report.tcl
# Port-register window of one corner after the ECO rounds
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] port_window.tcl]
if { [llength $::env(CORNERS)] != 1 } {
  error "window_report.tcl times one corner a session, got CORNERS = $::env(CORNERS)"
}
load_design $::env(ECO_DATABASE) 5_route.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_DATABASE)].spef
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

set rows [port_window]
set report [open $::env(REPORTS_DIR)/7_eco.rpt a]
foreach clock [lsort -unique [lmap row $rows { lindex $row 1 }]] {
  set own [lsort -real -index 3 [lsearch -all -inline -index 1 $rows $clock]]
  lassign [lindex $own 0] early_pin - - early
  lassign [lindex $own end] late_pin - - late
  puts $report [format "window %-4s %-4s %3d registers  mean %6.1f ps  early %+6.1f ps %s  late %+6.1f ps %s  limit %.1f ps" \
    $::env(CORNERS) $clock [llength $own] [mean_clock_arrival $clock] \
    $early [get_full_name $early_pin] $late [get_full_name $late_pin] [window_limit $clock]]
}
close $report
