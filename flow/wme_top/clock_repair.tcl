# -----------------------------------------------------------------------------
# clock_repair.tcl
# Held clock pins, port delays and timing repair after the tree
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

source [file join [file dirname [info script]] .. lib clock_tree.tcl]

# Flip-flop clock pins of a clock, without the lanes and the SRAMs
proc register_clock_pins { clock } {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend pins $pin
    }
  }
  return $pins
}

# Root nets of the two trees
set clock_root [[[$block findInst u_clock_reset.u_root_gate.u_icg] findITerm GCLK] getNet]
set axi_root   [[[$block findInst u_clock_reset.u_aclk_gate.u_icg] findITerm GCLK] getNet]

# =============================================================================
# Held clock pins
# =============================================================================
# Each SRAM clock pin and forwarded-clock port buffer gets a leaf buffer of
# its own, a copy of the driver of the nearest ungated leaf on the same parent
# net, placed at the pin. It then sees the arrival of the registers around
# it. Where the nearest leaf is the root itself, the pin joins the root.
set held_report {}
set index 0
foreach entry $::held_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm $pin_name]
  set leaves [lindex [ungated_tree_nets [$block findNet $root_name]] 0]
  if { [llength $leaves] == 0 } {
    error "no ungated clock leaf below $root_name for $inst_name"
  }

  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set leaf [nearest_net $leaves $pin_x $pin_y]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  if { ![is_tree_cell $leaf_driver] } {
    $clock_pin connect $leaf
    lappend held_report [format "%-44s %-28s %s" $inst_name "(root)" [$leaf getName]]
    continue
  }
  set parent [[$leaf_driver findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] held_clock_buffer_$index]
  set held_net [odb::dbNet_create $block held_clock_$index]
  $held_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $held_net
  $clock_pin connect $held_net

  # Beside the pin, left to legalization. SRAM pins lie on a macro edge, so
  # the buffer goes outside the edge nearest to the pin.
  set width [[$leaf_driver getMaster] getWidth]
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { 2 * $pin_x > [$box xMin] + [$box xMax] } {
      set x [expr { [$box xMax] + 2 * $width }]
    } else {
      set x [expr { [$box xMin] - 3 * $width }]
    }
  } else {
    set x $pin_x
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED

  lappend held_report [format "%-44s %-28s %s" $inst_name [$buffer getName] [$parent getName]]
  puts "Clock tree: $inst_name/$pin_name on [$buffer getName] from [$parent getName]"
  incr index
}
global_connect
detailed_placement


# =============================================================================
# Leaves
# =============================================================================
set moved_registers [move_inner_registers [list $clock_root $axi_root]]
lassign [split_wide_leaves $block [list $clock_root $axi_root] 20.0] split_leaves leaf_copies
global_connect
detailed_placement

# Long clock wires
# The tree builder leaves the wire from a clock gate or test multiplexer to
# its first tree buffer unbuffered, which reached 100 um and 490 ps of slew
# at the slow corner.
# Clock wires get a buffer every 40 um, while the PLL output still counts as
# a driver.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 40

# PLL clock output back to its declared use
$::pll_clock_pin setSigType CLOCK

# =============================================================================
# Static test nets
# =============================================================================
# The constraints hold scan_enable and test_mode constant in every mode, so
# repair_design leaves their loads on unbuffered nets: test_mode read 1.33 ns
# of slew at its sinks in sign-off. Case analysis is lifted for one repair,
# which builds the nets' buffer trees, and the constraints read below set it
# again.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports test_mode]
repair_design

# =============================================================================
# Constraints with the tree built
# =============================================================================
# The port delays count from the mean register arrival, which exists only
# once the tree is built. SDC_FILE is no longer set in this stage.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# =============================================================================
# aclk insertion delay
# =============================================================================
# The aclk tree feeds only the AXI4-Lite slave and lands far ahead of the clk
# registers. Buffers go between the aclk gate and its tree, one a round,
# until the mean aclk register arrival reaches the mean clk register arrival,
# so that paths between the two clocks see one insertion delay. The chain is
# topped up after the early leaves below have moved the clk mean.
proc latest_arrival { pins } {
  return [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
}

proc mean_arrival { pins } {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

proc balance_aclk { block } {
  set gate [$block findInst u_clock_reset.u_aclk_gate.u_icg]
  lassign [[$gate findITerm GCLK] getAvgXY] found x y
  set target [mean_arrival [register_clock_pins clk]]
  while { [mean_arrival [register_clock_pins aclk]] < $target - 10 } {
    if { $::axi_buffers >= 48 } {
      error [format "aclk chain: 48 buffers reach %.1f ps of a %.1f ps target" \
        [mean_arrival [register_clock_pins aclk]] $target]
    }
    set gate_net [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$gate_net getITerms] {
      expr { [$iterm isInputSignal] ? [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue] } }]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name aclk_delay_$::axi_buffers -net_name aclk_delay
    estimate_parasitics -placement
    incr ::axi_buffers
  }
  return $target
}

set ::axi_buffers 0
set axi_before [mean_arrival [register_clock_pins aclk]]
balance_aclk $block
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Early leaves
# =============================================================================
# The tree builder hangs the clock gates on leaves beside registers, and the
# gated branches then land 100 to 150 ps after the free registers around
# them (egress buffer entries at 700 to 740 ps, the egress channel and east
# carry registers at 565 to 630 ps), which broke hold on 1,300 egress
# endpoints. The registers of every leaf that arrive more than 30 ps before
# the median register arrival get one buffer a round between the leaf and
# their clock pins, until they are within 30 ps. The clock gates stay on
# their leaves.
proc early_leaf_pins { block target } {
  set found {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if { [$net getSigType] != "CLOCK" || $driver == "NULL" || $driver == "" } {
      continue
    }
    if { ![is_tree_cell [$driver getInst]] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_register $inst] &&
           ![string match u_clock_reset.u_lock_sync.* [$inst getName]] } {
        lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    if { [llength $pins] > 0 && [latest_arrival $pins] < $target } {
      lappend found [list $net $pins]
    }
  }
  return $found
}

set arrivals [lsort -real [lmap pin [register_clock_pins clk] { get_property $pin arrival_max_rise }]]
set skew_target [expr { [lindex $arrivals [expr { [llength $arrivals] / 2 }]] - 30 }]
set skew_buffers 0
set skew_stage_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for { set round 0 } { $round < 8 } { incr round } {
  set early [early_leaf_pins $block $skew_target]
  if { [llength $early] == 0 } {
    break
  }
  foreach entry $early {
    lassign $entry net pins
    lassign [sink_centre $net] x y
    set driver [[$net getFirstOutput] getInst]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name skew_buffer -net_name skew_clock
    # A skew buffer of an earlier round now drives one buffer input, so it
    # becomes the smallest buffer. Eight BUFx12 stacked at one leaf's sink
    # centre crowded the central channel's west mouth.
    if { [string match skew_buffer* [$driver getName]] } {
      $driver swapMaster $skew_stage_master
    }
    incr skew_buffers
  }
  estimate_parasitics -placement
}
puts [format "Clock tree: %d buffers on early leaves, target %.1f ps" $skew_buffers $skew_target]

# aclk chain topped up to the clk mean after the early leaves
set axi_target [balance_aclk $block]
set axi_after [mean_arrival [register_clock_pins aclk]]
puts [format "Clock tree: aclk mean arrival from %.1f to %.1f ps against %.1f ps with %d buffers" \
  $axi_before $axi_after $axi_target $::axi_buffers]
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Lock synchronizer
# =============================================================================
# The lock synchronizer runs on the ungated root clock ahead of the root
# gate, about 270 ps before the registers that its stages reset, which broke
# hold by 500 ps at axi_reset_n. Its clock pins get a chain of buffers that
# brings them to the latest aclk register arrival, since axi_reset_n sits on
# the aclk tree. With the chain ending 20 ps after the clk mean, axi_reset_n
# still missed hold by 50 ps in a session with the fast corner alone.
proc lock_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if { [string match u_clock_reset.u_lock_sync.* [get_full_name $pin]] } {
      lappend pins $pin
    }
  }
  return $pins
}


set lock_pins [lock_clock_pins]
if { [llength $lock_pins] != 7 } {
  error "expected 7 lock synchronizer clock pins, found [llength $lock_pins]"
}
set lock_target [latest_arrival [register_clock_pins aclk]]
set lock_before [latest_arrival $lock_pins]

# The stages sit on more than one leaf of the root tree. They are joined on
# one, so that the chain serves all seven.
set lock_net [[sta::sta_to_db_pin [lindex $lock_pins 0]] getNet]
foreach pin $lock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if { [$iterm getNet] != $lock_net } {
    $iterm disconnect
    $iterm connect $lock_net
  }
}
estimate_parasitics -placement
lassign [sink_centre $lock_net] lock_x lock_y
set lock_buffers 0
while { [latest_arrival $lock_pins] < $lock_target && $lock_buffers < 32 } {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $lock_pins \
    -location [list [ord::dbu_to_microns $lock_x] [ord::dbu_to_microns $lock_y]] \
    -buffer_name lock_clock_delay_$lock_buffers -net_name lock_clock
  estimate_parasitics -placement
  incr lock_buffers
}
set lock_after [latest_arrival $lock_pins]
puts [format "Clock tree: lock synchronizer from %.1f to %.1f ps with %d buffers" \
  $lock_before $lock_after $lock_buffers]

# Port delays again, from the mean with the lock synchronizer and the early
# leaves moved
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# =============================================================================
# Figures
# =============================================================================
proc figure_line { report name pins } {
  if { [llength $pins] == 0 } {
    puts $report [format "%-26s none" $name]
    return
  }
  lassign [pin_figures $pins] slow_low slow_high fast_low fast_high slew
  puts $report [format "%-26s slow %7.1f to %7.1f  fast %7.1f to %7.1f  slew %6.1f" \
    $name $slow_low $slow_high $fast_low $fast_high $slew]
}

set clock_registers [register_clock_pins clk]
set axi_registers   [register_clock_pins aclk]
set lane_pins [get_pins u_lane?/clk]
set sram_pins [get_pins {*u_ram/clk}]
set tree_pins [get_pins -of_objects [get_cells {clkbuf* delaybuf* held_clock_buffer* leaf_copy_* aclk_delay_*}]]

set report [open $::env(REPORTS_DIR)/4_clock_figures.rpt w]
puts $report "arrival in ps, slew in ps at the slow corner"
figure_line $report "clk registers" $clock_registers
figure_line $report "aclk registers" $axi_registers
figure_line $report "lane clk pins" $lane_pins
figure_line $report "SRAM clk pins" $sram_pins
figure_line $report "tree cells" $tree_pins
foreach port {clk_out aclk_out} {
  set port_buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  figure_line $report "$port buffer" [get_pins [$port_buffer getName]/Y]
}
puts $report [format "clk mean register arrival   %s" [mean_clock_arrival clk slow]]
puts $report [format "aclk mean register arrival  %s" [mean_clock_arrival aclk slow]]
puts $report [format "setup_worst_slack_ps      %7.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps              %7.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_worst_slack_ps       %7.1f" [sta::worst_slack -min]]
foreach gate {root_gate aclk_gate} {
  puts $report [format "%-25s %7.1f" ${gate}_enable_setup_ps \
    [get_property [get_pins u_clock_reset.u_$gate.u_icg/ENA] slack_max]]
}
puts $report "registers_moved_to_leaves  $moved_registers"
puts $report "wide_leaves_split          $split_leaves with $leaf_copies driver copies at 20 um"
puts $report [format "lock_sync_arrival_ps      %7.1f to %7.1f with %d buffers" $lock_before $lock_after $lock_buffers]
puts $report [format "early_leaf_buffers        %d to %.1f ps" $skew_buffers $skew_target]
puts $report [format "aclk_mean_arrival_ps      %7.1f to %7.1f against %.1f with %d buffers" \
  $axi_before $axi_after $axi_target $::axi_buffers]
puts $report "held clock pins"
foreach line $held_report {
  puts $report "  $line"
}
close $report
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# =============================================================================
# Timing repair
# =============================================================================
# With both corners loaded, a generated clock takes the slow corner's source
# latency at the fast corner too, which read aclk about 350 ps late there
# with the earlier divider. Hold between clk and aclk is left out of repair
# here and is repaired one corner at a time. On the placement that the
# west-edge bump pins gave the global placer (22,044 of 26,600 cells moved),
# this repair stopped at the buffer limit (RSZ-0060, 5,652 buffers), so the
# bump pins that the placer reads are those of this placement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]
set buffers_before [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] hold*]]
# The repair's default cap of 20% of the cells stopped it at 5,798 hold
# buffers on the closing run's placement of 8a4f421 (RSZ-0060), where r7
# had needed 5,313. The core is about 9% filled by cell area, so the cap is
# raised to 30%.
repair_timing_helper -max_buffer_percent 30
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks aclk]
unset_path_exceptions -hold -from [get_clocks aclk] -to [get_clocks clk]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_clock_figures.rpt a]
puts $report "after repair"
puts $report [format "setup_worst_slack_ps      %7.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps              %7.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_worst_slack_ps       %7.1f" [sta::worst_slack -min]]
puts $report [format "hold_tns_ps               %7.1f" [sta::total_negative_slack -min]]
puts $report "hold_buffers              [expr { [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] hold*]] - $buffers_before }]"
close $report
