# -----------------------------------------------------------------------------
# bumps_lanes.tcl
# VDD bumps over the lanes of wme_top, added to the ECO stage's database
# -----------------------------------------------------------------------------
# Each lane draws about a fifth of the top's power, and the static drop
# analysis of the top takes a lane's current in at the node of its supply
# pins nearest the lane's centre. The VDD rows of bumps.tcl pass through the
# lanes' centres, but their pads fall where the 30 um pitch puts them: over
# the west lanes' centres, and 9.5 um west of the east lanes' centres. This
# adds a VDD pad on the VDD strap nearest each lane's centre, in the VDD row
# nearest it, where the row has no pad on that strap yet. Like
# bumps_west.tcl it runs after routing, since the global placer reads the
# block's pins. The pads are on M9, which no signal route uses.
source $::env(FLOW_LIB)/floorplan.tcl
source [file join [file dirname [file normalize [info script]]] bump_lib.tcl]

set database $::env(RESULTS_DIR)/5_route.odb
read_db $database
set block [ord::get_db_block]
set m9    [[ord::get_db_tech] findLayer M9]

# The VDD rows of bumps.tcl: every second row, from one pitch up
set pitch  [dbu 30.0]
set length [dbu 16.0]
set bterm  [$block findBTerm VDD]
set before [llength [$bterm getBPins]]

# Centres of the VDD pads already placed
proc pad_centres { bterm } {
  set centres {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend centres [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
                            [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return $centres
}

set lanes 0
set added 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "wme_lane" } {
    continue
  }
  incr lanes
  set box [$inst getBBox]
  set cx  [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set cy  [expr { ([$box yMin] + [$box yMax]) / 2 }]
  # Nearest VDD row: y = pitch, 2 pitch, ...
  set row [expr { max(1, round(double($cy) / $pitch)) * $pitch }]
  # Nearest VDD strap to the centre that covers the pad
  set best ""
  foreach strap [strap_centres VDD $m9] {
    lassign $strap centre width low high
    if { $row - $length / 2 < $low || $row + $length / 2 > $high } {
      continue
    }
    if { $best == "" || abs($centre - $cx) < abs([lindex $best 0] - $cx) } {
      set best $strap
    }
  }
  if { $best == "" } {
    error "[$inst getName]: no VDD strap on M9 covers a pad at y = [expr { $row / 1000.0 }] um"
  }
  set strap_x [lindex $best 0]
  if { [lsearch -exact [pad_centres $bterm] [list $strap_x $row]] >= 0 } {
    puts "[$inst getName]: VDD pad already at x = [expr { $strap_x / 1000.0 }] um, y = [expr { $row / 1000.0 }] um"
    continue
  }
  if { [add_bump VDD $m9 $strap_x $row $length] != 1 } {
    error "[$inst getName]: the VDD pad at x = [expr { $strap_x / 1000.0 }] um found no strap"
  }
  incr added
  puts "[$inst getName]: VDD pad added at x = [expr { $strap_x / 1000.0 }] um, y = [expr { $row / 1000.0 }] um,\
        [expr { abs($strap_x - $cx) / 1000.0 }] um from the lane's centre"
}

set centres [pad_centres $bterm]
set unique  [llength [lsort -unique $centres]]
puts "Lane VDD bumps: $added added over $lanes lanes, VDD pads $before -> [llength $centres], $unique distinct"
if { $lanes != 4 } {
  error "found $lanes lanes, not 4"
}
if { $unique != [llength $centres] } {
  error "[expr { [llength $centres] - $unique }] VDD pads lie on another pad"
}
write_db $database
