# -----------------------------------------------------------------------------
# clock_tree.tcl
# Clock tree walks and leaf edits after the tree
# -----------------------------------------------------------------------------

proc is_tree_cell { inst } {
  return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

proc is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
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

# =============================================================================
# Registers on inner tree nets
# =============================================================================
# The tree builder can hang a register on a net that also drives tree
# buffers, where the slew exceeds the 60 ps clock slew limit at the slow
# corner. Each such register moves to the nearest leaf.
proc move_inner_registers { roots } {
  set moved 0
  foreach root $roots {
    lassign [ungated_tree_nets $root] leaves inner
    foreach net $inner {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] || ![is_register [$iterm getInst]] } {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        $iterm disconnect
        $iterm connect [nearest_net $leaves $x $y]
        incr moved
      }
    }
  }
  puts "Clock tree: $moved registers moved from inner nets to leaves"
  return $moved
}

# =============================================================================
# Wide leaves
# =============================================================================
# The global router keeps the clock layer range for the inner tree nets only,
# so a leaf is routed on M2 and M3 between its registers. A leaf of 27 um
# there read 67.9 ps of clock slew at TT in sign-off, and one of the top's
# leaves split at 30 um read 81.2 ps, against the 60 ps limit. A leaf wider
# than the limit is cut in halves along its wider side until each part spans
# no more; each part but the first gets a copy of the leaf driver on the same
# parent net, at its centre.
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

proc split_wide_leaves { block roots max_span_um } {
  set limit [ord::microns_to_dbu $max_span_um]
  set split 0
  set copies 0
  foreach root $roots {
    foreach net [lindex [ungated_tree_nets $root] 0] {
      set driver [[$net getFirstOutput] getInst]
      if { ![is_tree_cell $driver] } {
        continue
      }
      set groups [split_sinks [register_sinks $net] $limit]
      if { [llength $groups] < 2 } {
        continue
      }
      incr split
      set parent [[$driver findITerm A] getNet]
      foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block [$driver getMaster] leaf_copy_$copies]
        set copy_net [odb::dbNet_create $block leaf_copy_clock_$copies]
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
        incr copies
      }
    }
  }
  puts "Clock tree: $split leaves wider than $max_span_um um split with $copies driver copies"
  return [list $split $copies]
}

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
