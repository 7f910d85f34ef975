# -----------------------------------------------------------------------------
# bumps.tcl
# Supply bumps on the M9 straps of wme_top
# -----------------------------------------------------------------------------
source $::env(FLOW_LIB)/floorplan.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m9    [$tech findLayer M9]

source [file join [file dirname [file normalize [info script]]] bump_lib.tcl]

# Core bumps
# VDD and VSS alternate in a staggered checkerboard: VDD on the grid points,
# VSS at the centres of the grid squares. Each pad is 16 um along its strap.
# At a 35 um pitch the first routed top dropped 2.38% (VDD) and 2.34% (VSS)
# against 2%. The drop of a mesh fed at points goes with the square of the
# pitch, so 30 um is expected to give about 1.75%. The routed top then
# dropped 2.06% on VSS at the west strip's SRAMs, 38 um from the first VSS
# bump of their row. The VSS column at the west edge that cures this is
# added after the ECO stage (bumps_west.tcl): the global placer reads the
# block's pins, and with that column in the floorplan it moved 22,044 of
# 26,600 cells; that build, which also repaired hold differently after the
# tree, ended routing at -72.7 ps of setup against -20.6 ps.
set pitch  [dbu 30.0]
set length [dbu 16.0]
set die    [$block getDieArea]
set pll_box [[$block findInst u_pll] getBBox]
set bumps 0
for { set y [expr { $pitch / 2 }] } { $y < [$die yMax] } { incr y [expr { $pitch / 2 }] } {
  set row [expr { (2 * $y / $pitch) % 2 }]
  set net [expr { $row ? "VSS" : "VDD" }]
  for { set x [expr { $row ? $pitch : $pitch / 2 }] } { $x < [$die xMax] } { incr x $pitch } {
    if { $x > [$pll_box xMin] - $pitch / 2 && $x < [$pll_box xMax] + $pitch / 2 &&
         $y < [$pll_box yMax] + $pitch / 2 } {
      continue
    }
    incr bumps [add_bump $net $m9 $x $y $length]
  }
}

# PLL bumps
# One bump a rail, over the macro, on the PLL's own straps. The PLL grid's M9
# straps span only the middle of the macro, so these pads are 8 um long.
set pll_x [expr { ([$pll_box xMin] + [$pll_box xMax]) / 2 }]
set pll_y [expr { [$pll_box yMin] + [dbu 13] }]
set pll_bumps [expr { [add_bump VDDPLL $m9 [expr { $pll_x - [dbu 10] }] $pll_y [dbu 8]] + \
                      [add_bump VSSPLL $m9 [expr { $pll_x + [dbu 10] }] $pll_y [dbu 8]] }]
puts "Bumps: $bumps core, $pll_bumps PLL"
if { $pll_bumps != 2 } {
  error "only $pll_bumps of the 2 PLL bumps found a strap"
}

source $::env(FLOW_LIB)/supply_check.tcl
