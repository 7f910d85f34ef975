# -----------------------------------------------------------------------------
# bumps_west.tcl
# VSS bumps at the west edge of wme_top, added to the ECO stage's database
# -----------------------------------------------------------------------------
# The bump map of bumps.tcl starts each VSS row one pitch in from the west
# edge, where the west strip's SRAMs sit 38 um from their row's first VSS
# bump. This adds the row's bump at the edge itself (the nearest VSS strap
# to x = 0), which completes the map. It runs after routing since the global
# placer reads the block's pins: with these pads in the floorplan it placed
# the top differently. The pads are on M9, which no signal route uses.
source $::env(FLOW_LIB)/floorplan.tcl
source [file join [file dirname [file normalize [info script]]] bump_lib.tcl]

set database $::env(RESULTS_DIR)/5_route.odb
read_db $database
set block [ord::get_db_block]
set m9    [[ord::get_db_tech] findLayer M9]

# The rows and the PLL keep-out of bumps.tcl
set pitch   [dbu 30.0]
set length  [dbu 16.0]
set die     [$block getDieArea]
set pll_box [[$block findInst u_pll] getBBox]
set before  [llength [[$block findBTerm VSS] getBPins]]
set rows 0
set bumps 0
for { set y [expr { $pitch / 2 }] } { $y < [$die yMax] } { incr y [expr { $pitch / 2 }] } {
  if { (2 * $y / $pitch) % 2 == 0 } {
    continue
  }
  set x 0
  if { $x > [$pll_box xMin] - $pitch / 2 && $x < [$pll_box xMax] + $pitch / 2 &&
       $y < [$pll_box yMax] + $pitch / 2 } {
    continue
  }
  incr rows
  incr bumps [add_bump VSS $m9 $x $y $length]
}

# Each pad must sit on a strap of its own: a pad that lands on the strap of
# the row's next bump adds no feed point.
set centres {}
foreach pin [[$block findBTerm VSS] getBPins] {
  foreach box [$pin getBoxes] {
    lappend centres [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
                          [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
set unique [llength [lsort -unique $centres]]
puts "West VSS bumps: $bumps of $rows rows, VSS pads $before -> [llength $centres], $unique distinct"
if { $bumps != $rows } {
  error "only $bumps of the $rows west VSS bumps found a strap"
}
if { $unique != [llength $centres] } {
  error "[expr { [llength $centres] - $unique }] VSS pads lie on another pad"
}
write_db $database
