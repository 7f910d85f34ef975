# -----------------------------------------------------------------------------
# bump_lib.tcl
# Supply bumps: one pad on the nearest M9 strap of a net
# -----------------------------------------------------------------------------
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
