# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Holds a placed level to its floorplan targets
# -----------------------------------------------------------------------------
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/floorplan.tcl

# --- Targets -------------------------------------------------------------------
set utilization_target    0.54
set utilization_tolerance 0.01
set aspect_range          {1.7 2.3}
set pll_halo              5.0
set channel_limit         12.0
set pll_pin_reach         60.0
set routing_layers        [dict create wme_lane {M2 M6} wme_top {M2 M7}]
set scan_chains           4
set chain_balance         2
set supply_pin_layer      [dict create wme_lane M6]

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set placed_odb    [expr { [info exists ::env(PLACED_ODB)]    ? $::env(PLACED_ODB)    : "$results/3_place.odb" }]
set floorplan_odb [expr { [info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$results/2_floorplan.odb" }]

set failures {}
proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}
proc pass { message } {
  puts "PASS $message"
}

proc um { value } {
  return [expr { double($value) / $::dbu_per_um }]
}

# Box of a pin in um, and the die edge it touches
proc pin_edge { bterm die } {
  set box [$bterm getBBox]
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box yMax] == [$die yMax] } { return north }
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  return none
}

# --- Starting utilization ------------------------------------------------------
# Read from the floorplan database, before placement adds buffers
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_odb
set start_block [[$start_db getChip] getBlock]
set dbu_per_um [[$start_db getTech] getDbUnitsPerMicron]
set core [$start_block getCoreArea]
set clip [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set cell_area 0.0
set blocked {}
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    set halo [expr { [$master getName] == "wme_pll" ? $pll_halo : $::env(MACRO_HALO) }]
    lappend blocked [list [expr { [um [$box xMin]] - $halo }] [expr { [um [$box yMin]] - $halo }] \
                          [expr { [um [$box xMax]] + $halo }] [expr { [um [$box yMax]] + $halo }]]
  } elseif { [$master getType] != "CORE_WELLTAP" && ![$master isEndCap] } {
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
}
lassign $clip cx1 cy1 cx2 cy2
set free_area [expr { ($cx2 - $cx1) * ($cy2 - $cy1) - [union_area $blocked $clip] }]
set utilization [expr { $cell_area / $free_area }]
if { abs($utilization - $utilization_target) > $utilization_tolerance } {
  fail [format "starting utilization %.3f, target %.2f" $utilization $utilization_target]
} else {
  pass [format "starting utilization %.3f" $utilization]
}

# --- Outline -------------------------------------------------------------------
read_db $placed_odb
set block [ord::get_db_block]
set die [$block getDieArea]
set aspect [expr { double([$die dx]) / [$die dy] }]
if { $aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1] } {
  fail [format "outline aspect %.2f" $aspect]
} else {
  pass [format "outline aspect %.2f" $aspect]
}

# --- Macros --------------------------------------------------------------------
foreach problem [illegal_macros] {
  fail $problem
}

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }} } $found]
}

if { $design == "wme_lane" } {
  # Four banks against the north edge, in pairs whose pins face each other
  set before [llength $failures]
  set banks [macros_of fakeram_256x64]
  if { [llength $banks] != 4 } {
    fail "[llength $banks] banks, expected 4"
  }
  foreach bank $banks expected {MY R0 MY R0} {
    if { [$bank getOrient] != $expected } {
      fail "[$bank getName] is [$bank getOrient], expected $expected"
    }
    set gap [um [expr { [[$block getCoreArea] yMax] - [[$bank getBBox] yMax] }]]
    if { $gap < 0 || $gap > 0.27 } {
      fail "[$bank getName] is not against the north edge"
    }
  }
  if { [llength $failures] == $before } {
    pass "bank orientation and row"
  }
}

if { $design == "wme_top" } {
  # Lanes numbered by column, the south row mirrored so that pins face the channel
  set expected [dict create u_lane0 {R0 west north} u_lane1 {MX west south} \
                            u_lane2 {R0 east north} u_lane3 {MX east south}]
  set lane_boxes {}
  foreach lane [macros_of wme_lane] {
    dict set lane_boxes [$lane getName] [$lane getBBox]
  }
  if { [dict size $lane_boxes] != 4 } {
    fail "[dict size $lane_boxes] lanes, expected 4"
  } else {
    set x_mid [expr { ([[dict get $lane_boxes u_lane0] xMax] + [[dict get $lane_boxes u_lane2] xMin]) / 2 }]
    set y_mid [expr { ([[dict get $lane_boxes u_lane0] yMin] + [[dict get $lane_boxes u_lane1] yMax]) / 2 }]
    dict for {name place} $expected {
      lassign $place orient column row
      set lane [$block findInst $name]
      set box [$lane getBBox]
      if { [$lane getOrient] != $orient } {
        fail "$name is [$lane getOrient], expected $orient"
      }
      if { ($column == "west") != ([$box xMax] <= $x_mid) || ($row == "north") != ([$box yMin] >= $y_mid) } {
        fail "$name is not in the $row-$column position"
      }
    }
    set channels [list \
      [um [expr { [[dict get $lane_boxes u_lane0] yMin] - [[dict get $lane_boxes u_lane1] yMax] }]] \
      [um [expr { [[dict get $lane_boxes u_lane2] yMin] - [[dict get $lane_boxes u_lane3] yMax] }]] \
      [um [expr { [[dict get $lane_boxes u_lane2] xMin] - [[dict get $lane_boxes u_lane0] xMax] }]] \
      [um [expr { [[dict get $lane_boxes u_lane3] xMin] - [[dict get $lane_boxes u_lane1] xMax] }]]]
    foreach width $channels {
      if { $width > $channel_limit || $width < 0 } {
        fail [format "channel of %.2f um between lanes" $width]
      }
    }
    pass "lane channels [join [lmap width $channels { format %.2f $width }] {, }] um"
  }

  # PLL in the south-west corner, against the south edge
  set pll [lindex [macros_of wme_pll] 0]
  if { $pll == "" } {
    fail "no PLL"
  } else {
    set pll_box [$pll getBBox]
    set core [$block getCoreArea]
    if { [$pll_box yMin] != [$core yMin] } {
      fail "PLL is not against the south edge"
    }
    if { [$pll_box xMin] - [$core xMin] > [$die dx] / 4 } {
      fail "PLL is not in the south-west corner"
    }

    # Keep-out: no cell in the halo, M1 to M5 blocked over the macro
    set keep_out [odb::Rect]
    $keep_out init [expr { [$pll_box xMin] - round($pll_halo * $dbu_per_um) }] \
                   [expr { [$pll_box yMin] - round($pll_halo * $dbu_per_um) }] \
                   [expr { [$pll_box xMax] + round($pll_halo * $dbu_per_um) }] \
                   [expr { [$pll_box yMax] + round($pll_halo * $dbu_per_um) }]
    set intruders 0
    foreach inst [$block getInsts] {
      if { $inst == $pll } {
        continue
      }
      set box [$inst getBBox]
      if { [$box xMin] < [$keep_out xMax] && [$box xMax] > [$keep_out xMin] &&
           [$box yMin] < [$keep_out yMax] && [$box yMax] > [$keep_out yMin] } {
        incr intruders
        if { $intruders <= 10 } {
          puts "  [$inst getName] lies in the PLL halo"
        }
      }
    }
    if { $intruders > 0 } {
      fail "$intruders instances in the PLL halo"
    } else {
      pass "PLL halo free of cells"
    }
    set before [llength $failures]
    foreach layer {M1 M2 M3 M4 M5} {
      set covered 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if { [[$box getTechLayer] getName] == $layer &&
             [$box xMin] <= [$pll_box xMin] && [$box yMin] <= [$pll_box yMin] &&
             [$box xMax] >= [$pll_box xMax] && [$box yMax] >= [$pll_box yMax] } {
          set covered 1
        }
      }
      if { !$covered } {
        fail "no $layer routing blockage over the PLL"
      }
    }
    if { [llength $failures] == $before } {
      pass "PLL routing blockage on M1 to M5"
    }
  }
}

# --- Pins ----------------------------------------------------------------------
proc expected_edge { design name } {
  if { $design == "wme_lane" } {
    return south
  }
  if { [string match in_* $name] } { return west }
  if { [string match out_* $name] } { return east }
  return south
}

set misplaced 0
set positions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    if { [dict exists $supply_pin_layer $design] } {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if { [[$box getTechLayer] getName] != [dict get $supply_pin_layer $design] } {
            fail "supply pin $name on [[$box getTechLayer] getName]"
          }
        }
      }
    }
    continue
  }
  set edge [pin_edge $bterm $die]
  if { $edge != [expected_edge $design $name] } {
    incr misplaced
    if { $misplaced <= 10 } {
      puts "  $name is on the $edge edge"
    }
  }
  dict lappend positions [regsub {_.*|\[.*} $name {}] [[$bterm getBBox] xCenter]
}
if { $misplaced > 0 } {
  fail "$misplaced pins on the wrong edge"
} else {
  pass "pin edges"
}

# Lane pins run from samples in the west to results in the east
if { $design == "wme_lane" } {
  if { [tcl::mathfunc::max {*}[dict get $positions sample]] >= [tcl::mathfunc::min {*}[dict get $positions uop]] ||
       [tcl::mathfunc::max {*}[dict get $positions carry]] >= [tcl::mathfunc::min {*}[dict get $positions result]] } {
    fail "lane pins are out of west-to-east order"
  } else {
    pass "lane pin order"
  }
}

# PLL pins next to the PLL
if { $design == "wme_top" && $pll != "" } {
  foreach position [dict get $positions pll] {
    set pll_centre [expr { ([[$pll getBBox] xMin] + [[$pll getBBox] xMax]) / 2 }]
    if { abs([um [expr { $position - $pll_centre }]]) > $pll_pin_reach } {
      fail "a pll_ pin lies more than $pll_pin_reach um from the PLL"
      break
    }
  }
}

# --- Routing layers ------------------------------------------------------------
lassign [dict get $routing_layers $design] min_layer max_layer
if { $::env(MIN_ROUTING_LAYER) != $min_layer || $::env(MAX_ROUTING_LAYER) != $max_layer } {
  fail "routing layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), expected $min_layer-$max_layer"
} else {
  pass "routing layers $min_layer-$max_layer"
}
set max_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $max_level } {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# --- Scan chains ---------------------------------------------------------------
# Four chains from the stitch report, within a few flip-flops of each other,
# together holding every scan flip-flop and lock-up latch of the placed level
set chain_file $::env(REPORTS_DIR)/3_2_scan_chains.txt
set chain_lengths {}
set chain_latches 0
if { ![file exists $chain_file] } {
  fail "scan chain report $chain_file is missing"
} else {
  set channel [open $chain_file r]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)$} $line -> chain scan_in scan_out flops latches polarity] } {
      lappend chain_lengths $flops
      incr chain_latches $latches
    } elseif { [regexp {^\d} $line] } {
      fail "unreadable scan chain line: $line"
    }
  }
  close $channel
  set scan_flops 0
  set lockups 0
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      incr scan_flops
    }
    if { [string match scan_lockup_* [$inst getName]] } {
      incr lockups
    }
  }
  if { [llength $chain_lengths] != $scan_chains } {
    fail "[llength $chain_lengths] scan chains, expected $scan_chains"
  } elseif { [tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] > $chain_balance } {
    fail "scan chains of [join $chain_lengths {, }] flip-flops"
  } elseif { [tcl::mathop::+ 0 {*}$chain_lengths] != $scan_flops } {
    fail "scan chains hold [tcl::mathop::+ 0 {*}$chain_lengths] of $scan_flops scan flip-flops"
  } elseif { $chain_latches != $lockups } {
    fail "scan chain report lists $chain_latches lock-up latches, the level has $lockups"
  } else {
    pass "scan chains of [join $chain_lengths {, }] flip-flops, $lockups lock-up latches"
  }
}

# --- Verdict -------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/3_check_floorplan.rpt w]
puts $report [format "starting_utilization  %.3f" $utilization]
puts $report [format "aspect                %.2f" $aspect]
puts $report "scan_chain_flops      [join $chain_lengths { }]"
puts $report "failures              [llength $failures]"
foreach failure $failures {
  puts $report "  $failure"
}
close $report

if { [llength $failures] > 0 } {
  error "floorplan check failed: [llength $failures] misses"
}
puts "Floorplan check passed"
