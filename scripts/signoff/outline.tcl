# -----------------------------------------------------------------------------
# outline.tcl
# Utilization, outline aspect and lane channels of a level
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

# --- Targets -------------------------------------------------------------------
# The utilization tolerance is the floorplan check's.
set utilization_target    0.54
set utilization_tolerance 0.01
set aspect_range          {1.7 2.3}
set channel_limit         12.0

set design    [setting CHECK_DESIGN]
set start_odb [setting START_ODB]
set final_odb [setting FINAL_ODB]
set halos     [dict create default [setting MACRO_HALO]]
if { $design == "wme_top" } {
  dict set halos wme_pll [setting PLL_HALO]
}

# Standard-cell area over the core less every macro and its halo. Taps,
# end caps and fillers are left out of the cell area.
proc utilization { block halos } {
  set core [$block getCoreArea]
  set clip [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  set cell_area 0.0
  set blocked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set name [$master getName]
      set halo [dict get $halos [expr { [dict exists $halos $name] ? $name : "default" }]]
      set box [$inst getBBox]
      lappend blocked [list [expr { [um [$box xMin]] - $halo }] [expr { [um [$box yMin]] - $halo }] \
                            [expr { [um [$box xMax]] + $halo }] [expr { [um [$box yMax]] + $halo }]]
    } elseif { [$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![$master isEndCap] && ![$master isFiller] } {
      set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
    }
  }
  lassign $clip x1 y1 x2 y2
  set free [expr { ($x2 - $x1) * ($y2 - $y1) - [union_area $blocked $clip] }]
  return [list $cell_area $free]
}

run_check "outline $design" {
  source [file join [file dirname [info script]] .. .. flow lib floorplan.tcl]

  # Starting utilization
  # The floorplan database holds the cells after the scan swap and before
  # placement adds buffers.
  set start_db [database $start_odb]
  set block [[$start_db getChip] getBlock]
  set dbu_per_um [[$start_db getTech] getDbUnitsPerMicron]
  lassign [utilization $block $halos] cell_area free_area
  set start [expr { $cell_area / $free_area }]
  figure starting_utilization [format %.3f $start]
  if { abs($start - $utilization_target) > $utilization_tolerance } {
    fail [format "starting utilization %.3f, target %.2f" $start $utilization_target]
  } else {
    pass [format "starting utilization %.3f" $start]
  }

  # Final utilization
  set block [[[database $final_odb] getChip] getBlock]
  lassign [utilization $block $halos] cell_area free_area
  figure final_cell_area_um2 [format %.1f $cell_area]
  figure final_utilization   [format %.3f [expr { $cell_area / $free_area }]]

  # Outline
  set die [$block getDieArea]
  set aspect [expr { double([$die dx]) / [$die dy] }]
  figure die_um [format "%.2f x %.2f" [um [$die dx]] [um [$die dy]]]
  figure aspect [format %.2f $aspect]
  if { $design == "wme_top" } {
    if { $aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1] } {
      fail [format "outline aspect %.2f, west to east over south to north" $aspect]
    } else {
      pass [format "outline aspect %.2f, long side west to east" $aspect]
    }
  }

  # Lane channels
  if { $design == "wme_top" } {
    set lanes [dict create]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] == "wme_lane" } {
        dict set lanes [$inst getName] [$inst getBBox]
      }
    }
    if { [lsort [dict keys $lanes]] != {u_lane0 u_lane1 u_lane2 u_lane3} } {
      cannot_run "lanes [dict keys $lanes], expected u_lane0 to u_lane3"
    }
    # Lanes 0 and 2 form the north row, lanes 0 and 1 the west column
    set channels [dict create \
      west_horizontal [expr { [[dict get $lanes u_lane0] yMin] - [[dict get $lanes u_lane1] yMax] }] \
      east_horizontal [expr { [[dict get $lanes u_lane2] yMin] - [[dict get $lanes u_lane3] yMax] }] \
      north_vertical  [expr { [[dict get $lanes u_lane2] xMin] - [[dict get $lanes u_lane0] xMax] }] \
      south_vertical  [expr { [[dict get $lanes u_lane3] xMin] - [[dict get $lanes u_lane1] xMax] }]]
    set before [llength $failures]
    dict for {name width} $channels {
      set width [um $width]
      figure channel_${name}_um [format %.2f $width]
      if { $width < 0 || $width > $channel_limit } {
        fail [format "%s channel %.2f um, limit %.1f um" $name $width $channel_limit]
      }
    }
    if { [llength $failures] == $before } {
      pass "lane channels within $channel_limit um"
    }
  }
}
