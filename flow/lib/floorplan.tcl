# -----------------------------------------------------------------------------
# floorplan.tcl
# Floorplan procedures shared by both levels
# -----------------------------------------------------------------------------

proc dbu { microns } {
  return [expr { round($microns * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc microns { dbu } {
  return [expr { double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
}

# Standard-cell area in um2, without tap, endcap and filler cells
proc standard_cell_area { } {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" ||
         [$master getType] == "CORE_SPACER" || [$master isEndCap] } {
      continue
    }
    set area [expr { $area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  }
  return $area
}

# Area in um2 of the union of rectangles {x1 y1 x2 y2}, in um, clipped to a box
proc union_area { rectangles clip } {
  lassign $clip cx1 cy1 cx2 cy2
  set clipped {}
  set xs {}
  foreach rect $rectangles {
    lassign $rect x1 y1 x2 y2
    set x1 [expr { max($x1, $cx1) }]
    set y1 [expr { max($y1, $cy1) }]
    set x2 [expr { min($x2, $cx2) }]
    set y2 [expr { min($y2, $cy2) }]
    if { $x1 < $x2 && $y1 < $y2 } {
      lappend clipped [list $x1 $y1 $x2 $y2]
      lappend xs $x1 $x2
    }
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    set left [lindex $xs $i]
    set right [lindex $xs [expr { $i + 1 }]]
    set spans {}
    foreach rect $clipped {
      lassign $rect x1 y1 x2 y2
      if { $x1 <= $left && $x2 >= $right } {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y1 y2
      set y1 [expr { max($y1, $top) }]
      if { $y2 > $y1 } {
        set covered [expr { $covered + $y2 - $y1 }]
        set top $y2
      }
    }
    set area [expr { $area + $covered * ($right - $left) }]
  }
  return $area
}

# Core area left to standard cells in um2: the core less every macro and its
# halo. Halos maps a macro master to its halo in um, with "default" for the rest.
proc free_core_area { halos } {
  set core [[ord::get_db_block] getCoreArea]
  set clip [list [microns [$core xMin]] [microns [$core yMin]] \
                 [microns [$core xMax]] [microns [$core yMax]]]
  set blocked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isBlock] } {
      set master [[$inst getMaster] getName]
      set halo [expr { [dict exists $halos $master] ? [dict get $halos $master] : [dict get $halos default] }]
      set box [$inst getBBox]
      lappend blocked [list \
        [expr { [microns [$box xMin]] - $halo }] [expr { [microns [$box yMin]] - $halo }] \
        [expr { [microns [$box xMax]] + $halo }] [expr { [microns [$box yMax]] + $halo }]]
    }
  }
  lassign $clip x1 y1 x2 y2
  return [expr { ($x2 - $x1) * ($y2 - $y1) - [union_area $blocked $clip] }]
}

# Spreads ports evenly over a segment of one die edge, in bus order, on the
# routing tracks of the layer. The segment runs from fraction start to
# fraction end of the edge, counted from south or from west.
proc place_pin_group { patterns edge start end layer_name } {
  set ports {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]] {
      lappend ports $port
    }
  }
  if { [llength $ports] == 0 } {
    error "pin group $patterns matches no port"
  }

  set die [[ord::get_db_block] getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set width [microns [$layer getWidth]]
  set depth [expr { 4 * $width }]
  if { $edge == "south" || $edge == "north" } {
    set low [microns [$die xMin]]
    set high [microns [$die xMax]]
    set tracks [$grid getGridX]
  } else {
    set low [microns [$die yMin]]
    set high [microns [$die yMax]]
    set tracks [$grid getGridY]
  }
  set first [expr { $low + $start * ($high - $low) }]
  set last [expr { $low + $end * ($high - $low) }]
  set step [expr { ($last - $first) / [llength $ports] }]

  set index 0
  set previous -1
  foreach port $ports {
    set target [dbu [expr { $first + ($index + 0.5) * $step }]]
    set track [lindex $tracks [lsearch -bisect -integer $tracks $target]]
    if { $track <= $previous } {
      error "pin group $patterns does not fit between $start and $end of the $edge edge"
    }
    set previous $track
    set position [microns $track]
    switch $edge {
      south { set location [list $position [expr { [microns [$die yMin]] + $depth / 2 }]] }
      north { set location [list $position [expr { [microns [$die yMax]] - $depth / 2 }]] }
      west  { set location [list [expr { [microns [$die xMin]] + $depth / 2 }] $position] }
      east  { set location [list [expr { [microns [$die xMax]] - $depth / 2 }] $position] }
    }
    if { $edge == "south" || $edge == "north" } {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# West-east nets across vertical cuts of a horizontal channel. A net counts at
# a cut when its pins lie on both sides of it and one of them lies in the
# channel. An unplaced cell stands at the x that homes gives for the longest
# prefix of its name, or is left out. Channel is {x1 y1 x2 y2}, cuts are x
# and homes map name prefixes to x, all in um.
proc channel_cut_counts { channel cuts { homes {} } } {
  lassign $channel x1 y1 x2 y2
  set prefixes [lsort -decreasing [dict keys $homes]]
  set counts [lrepeat [llength $cuts] 0]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set xs {}
    set in_channel 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$inst isPlaced] } {
        set box [$iterm getBBox]
        lappend xs [microns [$box xCenter]]
        set y [microns [$box yCenter]]
        if { $y >= $y1 && $y <= $y2 } {
          set in_channel 1
        }
        continue
      }
      foreach prefix $prefixes {
        if { [string first $prefix [$inst getName]] == 0 } {
          lappend xs [dict get $homes $prefix]
          break
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getFirstPinPlacementStatus] != "NONE" && [$bterm getFirstPinPlacementStatus] != "UNPLACED" } {
        lappend xs [microns [[$bterm getBBox] xCenter]]
      }
    }
    if { !$in_channel || [llength $xs] < 2 } {
      continue
    }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set index 0
    foreach cut $cuts {
      if { $low < $cut && $high > $cut } {
        lset counts $index [expr { [lindex $counts $index] + 1 }]
      }
      incr index
    }
  }
  return $counts
}

# Horizontal tracks across a channel of the given height in um, on the signal
# routing layers, less the global router's capacity reduction
proc channel_tracks { height adjustment } {
  set tech [ord::get_db_tech]
  set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set tracks 0
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if { $level >= $low && $level <= $high && [$layer getDirection] == "HORIZONTAL" } {
      incr tracks [expr { int($height / [microns [$layer getPitch]]) }]
    }
  }
  return [expr { int($tracks * (1.0 - $adjustment)) }]
}

# Central channel of the lane cluster as {x1 y1 x2 y2} in um, reaching 1 um
# into the lanes to take in their pins, and its cuts: the ends of the lane pin
# groups in each column and the middle channel
proc cluster_channel { } {
  set block [ord::get_db_block]
  set north_west [[$block findInst u_lane0] getBBox]
  set south_west [[$block findInst u_lane1] getBBox]
  set north_east [[$block findInst u_lane2] getBBox]
  set channel [list [microns [$south_west xMin]] [expr { [microns [$south_west yMax]] - 1.0 }] \
                    [microns [$north_east xMax]] [expr { [microns [$north_west yMin]] + 1.0 }]]
  set cuts {}
  foreach lane [list $north_west $north_east] {
    foreach fraction {0.15 0.445 0.505 0.84} {
      lappend cuts [microns [expr { [$lane xMin] + $fraction * [$lane getDX] }]]
    }
  }
  lappend cuts [microns [expr { ([$north_west xMax] + [$north_east xMin]) / 2 }]]
  return [list $channel [lsort -real $cuts]]
}
