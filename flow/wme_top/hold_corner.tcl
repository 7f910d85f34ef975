# -----------------------------------------------------------------------------
# hold_corner.tcl
# Hold repair at one corner
# -----------------------------------------------------------------------------
# The clock tree stage repairs hold with both corners loaded and leaves the
# paths between clk and aclk out, since a generated clock then takes the slow
# source latency at the fast corner. This session loads one corner (CORNERS),
# where aclk's latency is that corner's own, as in sign-off, and repairs every
# hold miss left at that corner. At the fast corner alone, 1,100 buffers were
# added in one run, against misses of up to 13.1 ps that the session with
# both corners had not shown.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
if { [llength $::env(CORNERS)] != 1 } {
  error "hold repair at one corner got $::env(CORNERS)"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
proc hold_buffer_count { block } {
  return [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] hold*]]
}
set before        [hold_buffer_count $block]
set slack_before  [sta::worst_slack -min]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_clock_figures.rpt a]
puts $report "hold repair at $::env(CORNERS) alone"
puts $report [format "hold_worst_slack_ps_before %7.1f" $slack_before]
puts $report [format "hold_worst_slack_ps        %7.1f" [sta::worst_slack -min]]
puts $report [format "setup_worst_slack_ps       %7.1f" [sta::worst_slack -max]]
puts $report "hold_buffers               [expr { [hold_buffer_count $block] - $before }]"
close $report

write_db $::env(RESULTS_DIR)/4_cts.odb
