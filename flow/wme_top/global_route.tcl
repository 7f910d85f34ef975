# -----------------------------------------------------------------------------
# global_route.tcl
# Global routing layers of wme_top
# -----------------------------------------------------------------------------

# Layers and capacities, shared with the ECO rounds
source [file join [file dirname [info script]] route_layers.tcl]

# Lane corridors on M5
# The lanes' abstract leaves M5 open over their corridors, since the global
# router halves M6 over a macro's M5 obstruction (3 of 8 tracks a cell). The
# lanes' own M5 wires lie there, so the top closes M5 over each corridor with
# an obstruction of its own, which leaves M6 its full capacity.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set m5       [[ord::get_db_tech] findLayer M5]
set pin_row  [expr { round(1.0 * $dbu) }]
set corridor [expr { round($::env(LANE_CORRIDOR_UM) * $dbu) }]
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "wme_lane" } {
    lappend lanes $inst
  }
}
if { [llength $lanes] != 4 } {
  error "lane corridors: found [llength $lanes] lanes"
}
foreach lane $lanes {
  set box [$lane getBBox]
  switch [$lane getOrient] {
    R0 { set y1 [expr { [$box yMin] + $pin_row }]
         set y2 [expr { [$box yMin] + $corridor }] }
    MX { set y1 [expr { [$box yMax] - $corridor }]
         set y2 [expr { [$box yMax] - $pin_row }] }
    default { error "lane corridors: [$lane getName] is [$lane getOrient]" }
  }
  odb::dbObstruction_create $block $m5 [$box xMin] $y1 [$box xMax] $y2
}
puts "Global route: M5 closed over [llength $lanes] lane corridors"

# Clock spacing rules
# The central channel has no room for the double spacing of the tree's root
# nets. Under overflow the router drops the rule from a few nets at a time
# and starts its iterations again each time. A run with the rules kept had
# not ended after three restarts and 13 minutes, so the rules are taken off
# before routing.
set spaced_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr spaced_nets
  }
}
puts "Global route: spacing rule taken off $spaced_nets clock nets"

# Legalization reach
# The repair after global routing buffers long west-east wires where they
# run, which is over the lanes' corridors, up to 36 um from the nearest row.
# The stock reach of 500 sites and 100 rows (27 um) left four such buffers
# unplaced (DPL-0036), so the stage's legalization reaches 80 um across and
# 60 um up or down.
if { [info commands ::detailed_placement_stock] == "" } {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement { args } {
    ::detailed_placement_stock -max_displacement {80 60} {*}$args
  }
}

# Incremental routes
# Each global_route call sets its own congestion options, so the stage's
# incremental routes after the repairs stopped on the overflow that the
# first route was allowed to leave (GRT-0116), one of them after more than
# 45 minutes of congestion rounds. They get the same allowance and a bound.
if { [info commands ::global_route_stock] == "" } {
  rename ::global_route ::global_route_stock
  proc ::global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion -congestion_iterations 5
    }
    ::global_route_stock {*}$args
  }
}
