# -----------------------------------------------------------------------------
# checks.tcl
# Flow checks shared by both levels
# -----------------------------------------------------------------------------

# Untimed endpoints, unclocked registers, clock faults and loops.
# Returns the lines that check_setup prints, one finding or pin a line.
proc check_timing_setup { } {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -loops -generated_clocks
  set text [utl::teeStringEnd]
  set findings {}
  foreach line [split $text "\n"] {
    if { [string trim $line] != "" } {
      lappend findings $line
    }
  }
  return $findings
}

# Supply pins of placed instances that no net reaches
proc unconnected_supply_pins { } {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $missing
}

# Macros that are not fixed, leave the core, sit off the manufacturing grid
# or overlap one another
proc illegal_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr { round([[ord::get_db_tech] getManufacturingGrid]) }]
  set macros {}
  foreach inst [$block getInsts] {
    if { [$inst isBlock] } {
      lappend macros $inst
    }
  }

  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isFixed] } {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend problems "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if { $grid > 1 && ($x % $grid != 0 || $y % $grid != 0) } {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if { $other == $inst || [string compare [$other getName] $name] < 0 } {
        continue
      }
      set box2 [$other getBBox]
      if { [$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
           [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax] } {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  return $problems
}
