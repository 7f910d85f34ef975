# -----------------------------------------------------------------------------
# pll_keep_out.tcl
# Cell halo, blocked layers and own supply of the PLL
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

# --- Targets -------------------------------------------------------------------
set pll_halo       5.0
set blocked_layers {M1 M2 M3 M4 M5}
set pll_supplies   {VDDPLL VSSPLL}

set final_odb [setting FINAL_ODB]

proc overlaps { box x1 y1 x2 y2 } {
  return [expr { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 }]
}

# Layers that a wire or via shape draws on
proc shape_layers { shape } {
  if { [$shape isVia] } {
    set via [expr { [$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia] }]
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$shape getTechLayer] getName]]
}

run_check "pll_keep_out wme_top" {
  set db [database $final_odb]
  set block [[$db getChip] getBlock]
  set dbu_per_um [[$db getTech] getDbUnitsPerMicron]
  set pll [$block findInst u_pll]
  if { $pll == "NULL" } {
    cannot_run "no u_pll in $final_odb"
  }
  set box [$pll getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] px1 py1 px2 py2
  figure pll_box_um [format "%.3f %.3f %.3f %.3f" [um $px1] [um $py1] [um $px2] [um $py2]]

  # Cell halo
  # Every instance counts, fillers and taps too
  set halo [expr { round($pll_halo * $dbu_per_um) }]
  set intruders 0
  foreach inst [$block getInsts] {
    if { $inst != $pll && [overlaps [$inst getBBox] [expr { $px1 - $halo }] [expr { $py1 - $halo }] \
                                                    [expr { $px2 + $halo }] [expr { $py2 + $halo }]] } {
      incr intruders
      if { $intruders <= 10 } {
        puts "  [$inst getName] ([[$inst getMaster] getName]) lies in the PLL halo"
      }
    }
  }
  figure halo_instances $intruders
  if { $intruders > 0 } {
    fail "$intruders instances in the $pll_halo um PLL halo"
  } else {
    pass "PLL halo free of cells"
  }

  # Routing over the PLL
  # Signal wires may reach a PLL pin on M5 only within that pin's shape,
  # widened by the layer's minimum width for the line end.
  set pin_boxes [dict create]
  foreach iterm [$pll getITerms] {
    if { [$iterm getNet] == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    # Each PLL signal pin is one rectangle, so the terminal's box is its shape
    set rect [$iterm getBBox]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        set grow [$layer getWidth]
        dict lappend pin_boxes [[$iterm getNet] getName] \
          [list [$layer getName] [expr { [$rect xMin] - $grow }] [expr { [$rect yMin] - $grow }] \
                                 [expr { [$rect xMax] + $grow }] [expr { [$rect yMax] + $grow }]]
      }
    }
  }

  set shapes 0
  set over 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set name [$net getName]
    if { $name in $pll_supplies } {
      continue
    }
    set allowed [expr { [dict exists $pin_boxes $name] ? [dict get $pin_boxes $name] : {} }]

    # Routed wires and vias
    set wire [$net getWire]
    if { $wire != "NULL" } {
      set iterator [odb::dbWirePathItr]
      $iterator begin $wire
      while { [$iterator getNextPath $path] } {
        while { [$iterator getNextShape $path_shape] } {
          set shape [$path_shape cget -shape]
          foreach layer [shape_layers $shape] {
            if { $layer ni $blocked_layers || ![overlaps $shape $px1 $py1 $px2 $py2] } {
              continue
            }
            # Part of the shape inside the PLL
            set inside [list [expr { max([$shape xMin], $px1) }] [expr { max([$shape yMin], $py1) }] \
                             [expr { min([$shape xMax], $px2) }] [expr { min([$shape yMax], $py2) }]]
            set at_pin 0
            foreach pin_box $allowed {
              lassign $pin_box pin_layer x1 y1 x2 y2
              lassign $inside ix1 iy1 ix2 iy2
              if { $pin_layer == $layer && $ix1 >= $x1 && $iy1 >= $y1 && $ix2 <= $x2 && $iy2 <= $y2 } {
                set at_pin 1
              }
            }
            if { !$at_pin } {
              incr over
              if { $over <= 10 } {
                puts "  $name on $layer at ([format %.3f [um [$shape xMin]]], [format %.3f [um [$shape yMin]]])"
              }
            }
            incr shapes
          }
        }
      }
    }

    # Special wires of the core grid
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![overlaps $sbox $px1 $py1 $px2 $py2] } {
          continue
        }
        if { [$sbox isVia] } {
          set via [expr { [$sbox getTechVia] != "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia] }]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$sbox getTechLayer] getName]]
        }
        foreach layer $layers {
          if { $layer in $blocked_layers } {
            incr over
            incr shapes
            if { $over <= 10 } {
              puts "  $name supply shape on $layer at ([format %.3f [um [$sbox xMin]]], [format %.3f [um [$sbox yMin]]])"
            }
          }
        }
      }
    }
  }
  figure shapes_over_pll_m1_m5 $over
  if { $over > 0 } {
    fail "$over shapes on M1 to M5 over the PLL"
  } else {
    pass "no routing on M1 to M5 over the PLL"
  }

  # Own supply
  # Each PLL supply pin is on its own net, which reaches no other instance
  # and has bump pins of its own.
  set before [llength $failures]
  foreach supply $pll_supplies {
    set iterm [$pll findITerm $supply]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      fail "u_pll/$supply is on no net"
      continue
    }
    set net [$iterm getNet]
    if { [$net getName] != $supply } {
      fail "u_pll/$supply is on [$net getName]"
    }
    set others [lmap other [$net getITerms] {
      expr { [$other getInst] == $pll ? [continue] : "[[$other getInst] getName]/[[$other getMTerm] getName]" }
    }]
    if { [llength $others] > 0 } {
      fail "[$net getName] also reaches [lrange $others 0 4]"
    }
    set bumps 0
    foreach bterm [$net getBTerms] {
      incr bumps [llength [$bterm getBPins]]
    }
    figure [string tolower $supply]_bumps $bumps
    if { $bumps == 0 } {
      fail "[$net getName] has no bump"
    }

    # The PLL grid stays over the macro, away from the core straps
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox xMin] < $px1 || [$sbox yMin] < $py1 || [$sbox xMax] > $px2 || [$sbox yMax] > $py2 } {
          fail "[$net getName] leaves the PLL area at ([format %.3f [um [$sbox xMin]]], [format %.3f [um [$sbox yMin]]])"
          break
        }
      }
    }
  }
  if { [llength $failures] == $before } {
    pass "PLL supplies on their own nets and bumps"
  }
}
