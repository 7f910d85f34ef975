# -----------------------------------------------------------------------------
# aclk_stop.tcl
# Trial of the aclk chain's stop at 48 buffers on a bad input
# -----------------------------------------------------------------------------
# Reads the clock tree stage's result and runs the chain procedures of
# flow/wme_top/clock_repair.tcl on it, with the target moved
# TRIAL_OFFSET_PS later so that no chain of 48 buffers reaches it. The chain
# must stop with its error at 48 buffers. The database is not written.
proc trial_fail {message} {
  puts "aclk_stop: FAIL $message"
  exit 1
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set block [ord::get_db_block]

# The stage reads its constraints again with the tree built
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Chain procedures of the stage, the target moved
set stage [file join [file dirname [info script]] .. .. flow wme_top clock_repair.tcl]
set handle [open $stage]
set text [read $handle]
close $handle
set lines [split $text \n]
set target_line {  set target [mean_arrival [register_clock_pins clk]]}
set moved_line  {  set target [expr { [mean_arrival [register_clock_pins clk]] + $::env(TRIAL_OFFSET_PS) }]}
if {[llength [lsearch -all -exact $lines $target_line]] != 1} {
  trial_fail "clock_repair.tcl holds the target line [llength [lsearch -all -exact $lines $target_line]] times, not once"
}
foreach name {register_clock_pins mean_arrival balance_aclk} {
  set start [lsearch -regexp $lines "^proc $name "]
  if {$start < 0} {
    trial_fail "clock_repair.tcl defines no proc $name"
  }
  set body {}
  for {set index $start} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    append body [expr {$line eq $target_line ? $moved_line : $line}] \n
    if {[info complete $body]} {
      break
    }
  }
  eval $body
}

# The chain as the stage left it
set before [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] aclk_delay_*]]
set ::axi_buffers $before
set clk_mean  [mean_arrival [register_clock_pins clk]]
set aclk_mean [mean_arrival [register_clock_pins aclk]]
puts [format "aclk_stop: stage result: %d chain buffers, aclk mean %.1f ps, clk mean %.1f ps" \
  $before $aclk_mean $clk_mean]
puts [format "aclk_stop: target moved by %s ps to %.1f ps" $::env(TRIAL_OFFSET_PS) \
  [expr {$clk_mean + $::env(TRIAL_OFFSET_PS)}]]

if {![catch {balance_aclk $block} message]} {
  trial_fail [format "the chain reached the moved target with %d buffers and no error" $::axi_buffers]
}
puts "aclk_stop: error: $message"
set after [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] aclk_delay_*]]
if {![regexp {^aclk chain: 48 buffers reach [0-9.]+ ps of a [0-9.]+ ps target$} $message]} {
  trial_fail "the chain stopped with another error"
}
if {$after != 48} {
  trial_fail "the chain holds $after buffers at its stop, not 48"
}
puts "aclk_stop: PASS the chain stopped at 48 buffers ($before from the stage, [expr {$after - $before}] added) with its error"
exit 0
