# -----------------------------------------------------------------------------
# place_report.tcl
# Placement checks and timing figures
# -----------------------------------------------------------------------------
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/floorplan.tcl

# Supplies of the cells that placement and repair added
global_connect

# Legality
set missing_supply [unconnected_supply_pins]
set bad_macros [illegal_macros]
set setup_findings [check_timing_setup]
foreach line [concat [lrange $missing_supply 0 19] $bad_macros [lrange $setup_findings 0 39]] {
  puts "Placement check: $line"
}
foreach net {VDD VSS VDDPLL VSSPLL} {
  if { [[ord::get_db_block] findNet $net] != "NULL" } {
    check_power_grid -net $net
  }
}

# Macro halos as the floorplan counts them
set halos [dict create default $::env(MACRO_HALO)]
if { [info exists ::env(PLL_HALO)] } {
  dict set halos wme_pll $::env(PLL_HALO)
}

# Timing at the slow corner
# Parasitics come from the placement estimate. The clock is still ideal.
estimate_parasitics -placement
set report_file $::env(REPORTS_DIR)/3_place_figures.rpt
set report [open $report_file w]
puts $report "unconnected_supply_pins  [llength $missing_supply]"
puts $report "illegal_macros           [llength $bad_macros]"
puts $report "check_setup_findings     [llength $setup_findings]"
puts $report "instances                [llength [[ord::get_db_block] getInsts]]"
puts $report [format "cell_area_um2            %.1f" [standard_cell_area]]
puts $report [format "utilization              %.3f" \
  [expr { [standard_cell_area] / [free_core_area $halos] }]]
puts $report [format "setup_worst_slack_ps     %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps             %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_worst_slack_ps      %.1f" [sta::worst_slack -min]]

# Central channel of the top
if { [[ord::get_db_block] findInst u_lane0] != "NULL" } {
  lassign [cluster_channel] channel cuts
  puts $report "channel_tracks           [channel_tracks [expr { [lindex $channel 3] - [lindex $channel 1] - 2.0 }] 0.25]"
  puts $report "cut_x_um  placed_nets"
  foreach cut $cuts count [channel_cut_counts $channel $cuts] {
    puts $report [format "%8.2f  %d" $cut $count]
  }
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end \
  >> $report_file
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} \
  >> $report_file

if { [llength $missing_supply] > 0 || [llength $bad_macros] > 0 || [llength $setup_findings] > 0 } {
  error "placement checks failed: [llength $missing_supply] supply pins,\
    [llength $bad_macros] macros, [llength $setup_findings] check_setup findings"
}
