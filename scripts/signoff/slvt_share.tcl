# -----------------------------------------------------------------------------
# slvt_share.tcl
# Share of SLVT cells per level and over the chip
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

# --- Targets -------------------------------------------------------------------
set slvt_limit 0.25

set lane_odb [setting LANE_FINAL_ODB]
set top_odb  [setting TOP_FINAL_ODB]

# Logic cells and SLVT cells of a block. Fillers, taps and end caps are
# physical cells and do not count, nor do macros.
proc cell_counts { block } {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
         [$master isEndCap] || [$master isFiller] } {
      continue
    }
    if { ![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavor] } {
      cannot_run "[$master getName] is not a kit cell of a known threshold voltage"
    }
    incr cells
    if { $flavor == "SL" } {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc judge { name cells slvt } {
  set share [expr { $cells > 0 ? double($slvt) / $cells : 0.0 }]
  figure ${name}_cells $cells
  figure ${name}_slvt_cells $slvt
  figure ${name}_slvt_share [format %.4f $share]
  if { $cells == 0 } {
    fail "$name has no cells"
  } elseif { $share > $::slvt_limit } {
    fail [format "%s SLVT share %.1f%%, limit %.0f%%" $name [expr { 100 * $share }] [expr { 100 * $::slvt_limit }]]
  } else {
    pass [format "%s SLVT share %.1f%%" $name [expr { 100 * $share }]]
  }
}

run_check "slvt_share" {
  set lane_block [[[database $lane_odb] getChip] getBlock]
  set top_block  [[[database $top_odb] getChip] getBlock]
  lassign [cell_counts $lane_block] lane_cells lane_slvt
  lassign [cell_counts $top_block] top_cells top_slvt

  # Every lane instance at the top counts with the lane's own cells
  set lanes 0
  foreach inst [$top_block getInsts] {
    if { [[$inst getMaster] getName] == "wme_lane" } {
      incr lanes
    }
  }
  figure lane_instances $lanes
  if { $lanes == 0 } {
    cannot_run "no wme_lane instance in $top_odb"
  }

  judge lane $lane_cells $lane_slvt
  judge top $top_cells $top_slvt
  judge chip [expr { $top_cells + $lanes * $lane_cells }] [expr { $top_slvt + $lanes * $lane_slvt }]
}
