# -----------------------------------------------------------------------------
# bumps.tcl
# Supply bumps on the M9 straps of wme_top
# -----------------------------------------------------------------------------
source $::env(FLOW_LIB)/floorplan.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m9    [$tech findLayer M9]

# M9 strap centres of a net, in dbu
proc strap_centres { net_name layer } {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getTechLayer] == $layer } {
        lappend centres [list [expr { ([$wire xMin] + [$wire xMax]) / 2 }] [$wire getDX] \
                              [$wire yMin] [$wire yMax]]
      }
    }
  }
  return $centres
}

# One pad on the strap of the net nearest to a point
proc add_bump { net_name layer x y length } {
  set best ""
  foreach strap [strap_centres $net_name $layer] {
    lassign $strap centre width low high
    if { $y - $length / 2 < $low || $y + $length / 2 > $high } {
      continue
    }
    if { $best == "" || abs($centre - $x) < abs([lindex $best 0] - $x) } {
      set best $strap
    }
  }
  if { $best == "" } {
    return 0
  }
  lassign $best centre width
  set net [[ord::get_db_block] findNet $net_name]
  set bterm [[ord::get_db_block] findBTerm $net_name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [expr { $centre - $width / 2 }] [expr { $y - $length / 2 }] \
    [expr { $centre + $width / 2 }] [expr { $y + $length / 2 }]
  $pin setPlacementStatus FIRM
  return 1
}

# Core bumps
# VDD and VSS alternate in a staggered checkerboard: VDD on the grid points,
# VSS at the centres of the grid squares. Each pad is 16 um along its strap.
# At a 35 um pitch the first routed top dropped 2.38% (VDD) and 2.34% (VSS)
# against 2%. The drop of a mesh fed at points goes with the square of the
# pitch, so 30 um is expected to give about 1.75%. VSS rows start at the
# west edge, since at 30 um their first bump sat 38 um in from it and the
# west strip's SRAMs dropped 2.06% on VSS there.
set pitch  [dbu 30.0]
set length [dbu 16.0]
set die    [$block getDieArea]
set pll_box [[$block findInst u_pll] getBBox]
set bumps 0
for { set y [expr { $pitch / 2 }] } { $y < [$die yMax] } { incr y [expr { $pitch / 2 }] } {
  set row [expr { (2 * $y / $pitch) % 2 }]
  set net [expr { $row ? "VSS" : "VDD" }]
  for { set x [expr { $row ? 0 : $pitch / 2 }] } { $x < [$die xMax] } { incr x $pitch } {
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
