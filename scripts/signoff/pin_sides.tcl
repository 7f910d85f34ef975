# -----------------------------------------------------------------------------
# pin_sides.tcl
# Die edge of every signal pin of a level
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

set design    [setting CHECK_DESIGN]
set final_odb [setting FINAL_ODB]

# --- Targets -------------------------------------------------------------------
# Top ports by interface, lane ports all on the south edge facing the channel
set top_sides {
  in_*          west
  out_*         east
  s_axi_*       south
  pll_*         south
  rst_n         south
  axi_rst_n     south
  clk_out       south
  aclk_out      south
  scan_clk      south
  test_mode     south
  scan_enable   south
  scan_in*      south
  scan_out*     south
}
set lane_sides { * south }

proc assigned_side { sides name } {
  foreach {pattern side} $sides {
    if { [string match $pattern $name] } {
      return $side
    }
  }
  return none
}

proc edge_of { box die } {
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box yMax] == [$die yMax] } { return north }
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  return none
}

run_check "pin_sides $design" {
  set db [database $final_odb]
  set block [[$db getChip] getBlock]
  set dbu_per_um [[$db getTech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set sides [expr { $design == "wme_top" ? $top_sides : $lane_sides }]

  set pins 0
  set misplaced 0
  set positions [dict create]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set expected [assigned_side $sides $name]
    if { [llength [$bterm getBPins]] == 0 } {
      fail "$name has no pin shape"
      continue
    }
    set edge [edge_of [$bterm getBBox] $die]
    incr pins
    if { $expected == "none" } {
      fail "$name has no side assigned"
    } elseif { $edge != $expected } {
      incr misplaced
      if { $misplaced <= 10 } {
        puts "  $name is on the $edge edge, expected $expected"
      }
    }
    dict lappend positions [regsub {_.*|\[.*} $name {}] [um [[$bterm getBBox] xCenter]]
  }
  figure signal_pins $pins
  figure misplaced_pins $misplaced
  if { $pins == 0 } {
    cannot_run "no signal pins in $final_odb"
  }
  if { $misplaced > 0 } {
    fail "$misplaced pins on the wrong edge"
  } else {
    pass "pin edges"
  }

  # Lane order
  # Sample pins at the west end and result pins at the east end of the edge
  if { $design == "wme_lane" } {
    foreach group {sample result} {
      if { ![dict exists $positions $group] } {
        cannot_run "no $group pins"
      }
    }
    set others {}
    dict for {group xs} $positions {
      if { $group ni {sample result} } {
        lappend others {*}$xs
      }
    }
    set sample_east [tcl::mathfunc::max {*}[dict get $positions sample]]
    set result_west [tcl::mathfunc::min {*}[dict get $positions result]]
    figure sample_pins_east_end_um [format %.2f $sample_east]
    figure result_pins_west_end_um [format %.2f $result_west]
    if { $sample_east >= [tcl::mathfunc::min {*}$others] } {
      fail "sample pins do not lie at the west end"
    } elseif { $result_west <= [tcl::mathfunc::max {*}$others] } {
      fail "result pins do not lie at the east end"
    } else {
      pass "sample pins west, result pins east"
    }
  }
}
