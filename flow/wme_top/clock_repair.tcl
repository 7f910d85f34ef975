# -----------------------------------------------------------------------------
# clock_repair.tcl
# Held clock pins, port delays and timing repair after the tree
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

proc is_tree_cell { inst } {
  return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

proc is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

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

# Nets of an ungated tree below the root, reached through tree buffers alone.
# Returns the leaves, which clock registers only, and the inner nets that
# clock registers beside tree buffers. A root that clocks registers with no
# buffer below it is its own leaf.
proc ungated_tree_nets { root } {
  set leaves {}
  set inner {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_tree_cell $inst] } {
        incr buffers
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } elseif { [is_register $inst] } {
        incr registers
      }
    }
    if { $registers > 0 && $buffers == 0 } {
      lappend leaves $net
    } elseif { $registers > 0 } {
      lappend inner $net
    }
  }
  return [list $leaves $inner]
}

proc sink_centre { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      if { $found } {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
               [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}

proc nearest_net { nets x y } {
  set best -1
  foreach net $nets {
    lassign [sink_centre $net] net_x net_y
    set distance [expr { abs($net_x - $x) + abs($net_y - $y) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
      set nearest $net
    }
  }
  return $nearest
}

# Root nets of the two trees
set clock_root [[[$block findInst u_clock_reset.u_root_gate.u_icg] findITerm GCLK] getNet]
set axi_root   [[[$block findInst u_clock_reset.u_axi_test_mux.u_mux] findITerm Y] getNet]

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
# Registers on inner tree nets
# =============================================================================
# The tree builder can hang a register on a net that also drives tree
# buffers, where the slew exceeds the 60 ps clock slew limit at the slow
# corner. Each such register moves to the nearest leaf.
set moved_registers 0
foreach root [list $clock_root $axi_root] {
  lassign [ungated_tree_nets $root] leaves inner
  foreach net $inner {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || ![is_register [$iterm getInst]] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      $iterm disconnect
      $iterm connect [nearest_net $leaves $x $y]
      incr moved_registers
    }
  }
}
puts "Clock tree: $moved_registers registers moved from inner nets to leaves"

# Wide leaves
# A leaf whose registers spread wider than the tree builder's 30 um cluster
# diameter, by its own clustering or by the moves above, was buffered as a
# long wire by the repair that follows: a BUFx24 then drove 55 carry-network
# registers spread over 30 um of the central channel, at 69 ps of slew at the
# slow corner against the 60 ps limit. Such a leaf is cut in halves along its
# wider side until each part spans at most 30 um; each part but the first
# gets a copy of the leaf driver on the same parent net, at its centre.
proc register_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_register [$iterm getInst]] } {
      lassign [$iterm getAvgXY] found x y
      if { $found } {
        lappend sinks [list $iterm $x $y]
      }
    }
  }
  return $sinks
}

proc sink_span { sinks } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  return [list [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }] \
               [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]]
}

# Groups of at most max_span along both sides, by halving along the wider side
proc split_sinks { sinks max_span } {
  if { [llength $sinks] < 2 } {
    return [list $sinks]
  }
  lassign [sink_span $sinks] span_x span_y
  if { max($span_x, $span_y) <= $max_span } {
    return [list $sinks]
  }
  set axis [expr { $span_x >= $span_y ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $max_span] \
                 [split_sinks [lrange $sorted $half end] $max_span]]
}

set leaf_limit [ord::microns_to_dbu 30.0]
set split_leaves 0
set leaf_copies 0
foreach root [list $clock_root $axi_root] {
  foreach net [lindex [ungated_tree_nets $root] 0] {
    set driver [[$net getFirstOutput] getInst]
    if { ![is_tree_cell $driver] } {
      continue
    }
    set groups [split_sinks [register_sinks $net] $leaf_limit]
    if { [llength $groups] < 2 } {
      continue
    }
    incr split_leaves
    set parent [[$driver findITerm A] getNet]
    foreach group [lrange $groups 1 end] {
      set copy [odb::dbInst_create $block [$driver getMaster] leaf_copy_$leaf_copies]
      set copy_net [odb::dbNet_create $block leaf_copy_clock_$leaf_copies]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $parent
      [$copy findITerm Y] connect $copy_net
      set xs {}
      set ys {}
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $copy_net
        lappend xs $x
        lappend ys $y
      }
      $copy setLocation [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
                        [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
      $copy setPlacementStatus PLACED
      incr leaf_copies
    }
  }
}
global_connect
detailed_placement
puts "Clock tree: $split_leaves leaves wider than 30 um split with $leaf_copies driver copies"

# aclk divider on the root net
# Joined after the move above, which would take it to a leaf and delay aclk
# by a whole insertion delay.
lassign $::divider_clock_pin divider_name divider_root
[[$block findInst $divider_name] findITerm CLK] connect [$block findNet $divider_root]

# Long clock wires
# The tree builder leaves the wire from a clock gate or test multiplexer to
# its first tree buffer unbuffered, which reached 100 um and 490 ps of slew
# at the slow corner, and the divider adds one more from the root gate.
# Clock wires get a buffer every 40 um, while the PLL output still counts as
# a driver.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 40

# PLL clock output back to its declared use
$::pll_clock_pin setSigType CLOCK

# =============================================================================
# Scan enable
# =============================================================================
# The constraints hold scan_enable constant in every mode, so repair_design
# leaves its loads on one unbuffered net. Case analysis is lifted for one
# repair, which builds the net's buffer tree, and the constraints read below
# set it again.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_enable]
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
# Lock synchronizer
# =============================================================================
# The lock synchronizer runs on the ungated root clock ahead of the root
# gate, about 270 ps before the registers that its stages reset, which broke
# hold by 500 ps at axi_reset_n. Its clock pins get a chain of buffers that
# brings them to the latest aclk register arrival, since axi_reset_n sits on
# the aclk tree, which lands about 110 ps after the clk registers. With the
# chain ending 20 ps after the clk mean, axi_reset_n still missed hold by
# 50 ps in a session with the fast corner alone. The root gate enable keeps
# 130 ps of setup slack.
proc lock_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if { [string match u_clock_reset.u_lock_sync.* [get_full_name $pin]] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc latest_arrival { pins } {
  return [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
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

# =============================================================================
# Early leaves
# =============================================================================
# The tree builder hangs the clock gates on leaves beside registers, and the
# gated branches then land 100 to 150 ps after the free registers around
# them (egress buffer entries at 700 to 740 ps, the egress channel and east
# carry registers at 565 to 630 ps), which broke hold on 1,300 egress
# endpoints. The registers of every leaf that arrive more than 30 ps before
# the median register arrival get one buffer a round between the leaf and
# their clock pins, until they are within 30 ps. The clock gates and the aclk
# divider stay on their leaves.
proc early_leaf_pins { block divider target } {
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
      if { [$iterm isInputSignal] && [is_register $inst] && [$inst getName] != $divider } {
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
  set early [early_leaf_pins $block $divider_name $skew_target]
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

# Port delays again, from the mean with the lock synchronizer and the early
# leaves moved
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# =============================================================================
# Figures
# =============================================================================
# A pin property gives the worst over both corners, which is the slow corner
# for late arrival and slew and the fast corner for early arrival.
proc pin_figures { pins } {
  set late {}
  set early {}
  set slews {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
    lappend slews [get_property $pin slew_max]
  }
  return [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
               [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
               [tcl::mathfunc::max {*}$slews]]
}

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
set tree_pins [get_pins -of_objects [get_cells {clkbuf* delaybuf* held_clock_buffer* leaf_copy_*}]]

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
puts $report "registers_moved_to_leaves  $moved_registers"
puts $report "wide_leaves_split          $split_leaves with $leaf_copies driver copies"
puts $report [format "lock_sync_arrival_ps      %7.1f to %7.1f with %d buffers" $lock_before $lock_after $lock_buffers]
puts $report [format "early_leaf_buffers        %d to %.1f ps" $skew_buffers $skew_target]
puts $report "held clock pins"
foreach line $held_report {
  puts $report "  $line"
}
close $report
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# =============================================================================
# Timing repair
# =============================================================================
# With both corners loaded, aclk takes the slow corner's latency up to the
# divider at the fast corner too and arrives about 350 ps late there, so
# hold between clk and aclk reads as much short. Those paths are left out of
# hold repair here and are to be judged one corner at a time.
set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]
set buffers_before [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] hold*]]
repair_timing_helper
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
