# -----------------------------------------------------------------------------
# clock_repair.tcl
# Bank clocks, port delays and timing repair after the tree
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

source [file join [file dirname [info script]] .. lib clock_tree.tcl]

# =============================================================================
# Bank clock pins
# =============================================================================
# Each bank gets a leaf buffer of its own, a copy of the driver of the nearest
# ungated leaf on the same parent net, placed at its clock pin. The bank then
# sees the arrival of the registers around it. The bank pin takes as much as
# 40 register clock pins, so it is not added to an existing leaf.
set bank_report {}
set index 0
foreach entry $::bank_clock_pins {
  lassign $entry bank_name root_name
  set bank [$block findInst $bank_name]
  set clock_pin [$bank findITerm clk]
  set leaves [lindex [ungated_tree_nets [$block findNet $root_name]] 0]
  if { [llength $leaves] == 0 } {
    error "no ungated clock leaf below $root_name for $bank_name"
  }

  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set leaf [nearest_net $leaves $pin_x $pin_y]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] bank_clock_buffer_$index]
  set bank_net [odb::dbNet_create $block bank_clock_$index]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $bank_net
  $clock_pin connect $bank_net

  # Beside the bank edge that holds the pin, left to legalization
  set box [$bank getBBox]
  set width [[$leaf_driver getMaster] getWidth]
  if { 2 * $pin_x > [$box xMin] + [$box xMax] } {
    set x [expr { [$box xMax] + 2 * $width }]
  } else {
    set x [expr { [$box xMin] - 3 * $width }]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED

  lappend bank_report [format "%-36s %-24s %-24s" $bank_name [$buffer getName] [$parent getName]]
  puts "Clock tree: $bank_name on [$buffer getName] from [$parent getName]"
  incr index
}
global_connect
detailed_placement

# =============================================================================
# Leaves
# =============================================================================
set clock_root [$block findNet clk]
set moved_registers [move_inner_registers [list $clock_root]]
lassign [split_wide_leaves $block [list $clock_root] 20.0] split_leaves leaf_copies
global_connect
detailed_placement

# =============================================================================
# Scan enable
# =============================================================================
# The constraints hold scan_enable constant in every mode, so repair_design
# leaves its 2,178 loads on one unbuffered net. Case analysis is lifted for
# one repair, which builds the net's buffer tree, and the constraints read
# below set it again.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_enable]
repair_design

# =============================================================================
# Constraints with the tree built
# =============================================================================
# The port delays count from the mean register arrival, which exists only
# once the tree is built. SDC_FILE is no longer set in this stage.
set ::clock_tree_built 1
source $::env(LANE_SDC_FILE)
estimate_parasitics -placement

# =============================================================================
# Timing repair
# =============================================================================
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# =============================================================================
# Figures
# =============================================================================
set register_pins [all_registers -clock_pins]
set bank_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64"] -filter "name == clk"]
set tree_pins [get_pins -of_objects [get_cells {clkbuf* bank_clock_buffer* leaf_copy_*}]]

lassign [pin_figures $register_pins] slow_low slow_high fast_low fast_high register_slew
lassign [pin_figures $bank_pins] bank_slow_low bank_slow_high bank_fast_low bank_fast_high bank_slew
set tree_slew [lindex [pin_figures $tree_pins] 4]

set report [open $::env(REPORTS_DIR)/4_clock_figures.rpt w]
puts $report [format "register_latency_slow_ps  %7.1f to %7.1f" $slow_low $slow_high]
puts $report [format "register_latency_fast_ps  %7.1f to %7.1f" $fast_low $fast_high]
puts $report [format "register_skew_slow_ps     %7.1f" [expr { $slow_high - $slow_low }]]
puts $report [format "bank_latency_slow_ps      %7.1f to %7.1f" $bank_slow_low $bank_slow_high]
puts $report [format "bank_latency_fast_ps      %7.1f to %7.1f" $bank_fast_low $bank_fast_high]
puts $report [format "clock_pin_slew_slow_ps    %7.1f" [expr { max($register_slew, $bank_slew) }]]
puts $report [format "tree_buffer_slew_slow_ps  %7.1f" $tree_slew]
puts $report [format "setup_worst_slack_ps      %7.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps              %7.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_worst_slack_ps       %7.1f" [sta::worst_slack -min]]
puts $report "registers_moved_to_leaves  $moved_registers"
puts $report "wide_leaves_split          $split_leaves with $leaf_copies driver copies at 20 um"
puts $report "bank clock buffers"
foreach line $bank_report {
  puts $report "  $line"
}
close $report
