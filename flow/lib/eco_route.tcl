# -----------------------------------------------------------------------------
# eco_route.tcl
# ECO repair and incremental routing of the changed nets
# -----------------------------------------------------------------------------
# The round reads ECO_DATABASE (the routed database, or the result of an
# earlier round) with the parasitics that eco.tcl extracted from it, and
# writes 7_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
set database [expr { [env_var_exists_and_non_empty ECO_DATABASE] ? $::env(ECO_DATABASE) : "5_route.odb" }]
load_design $database 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracted parasitics
# The parasitics come from eco.tcl's session. Extraction here would re-encode
# every wire that the round keeps and drop the router's patches, which the
# router and sign-off then read as spacing, minimum-area and short violations
# all over the block.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $database].spef
}
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Hold margin at partition inputs
# A partition's timing view carries no on-chip variation on its own clock
# tree and input paths, so hold at its inputs reads better from the view
# than in flat timing. The round repairs those checks against a larger hold
# uncertainty at the partition's clock pins. The session never writes the
# constraints, so sign-off keeps the SDC's uncertainty.
if { [env_var_exists_and_non_empty ECO_PARTITION_HOLD_UNCERTAINTY] } {
  set partition_clock_pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $::env(ECO_PARTITION_MASTER) } {
      lappend partition_clock_pins [get_pins [$inst getName]/$::env(ECO_PARTITION_CLOCK_PIN)]
    }
  }
  if { [llength $partition_clock_pins] == 0 } {
    error "no $::env(ECO_PARTITION_MASTER) instance for the partition hold margin"
  }
  set_clock_uncertainty -hold $::env(ECO_PARTITION_HOLD_UNCERTAINTY) $partition_clock_pins
}

eco_snapshot

# Repair
# On a routed design, repair_timing estimates the nets that it changes from
# their global routes, which routed nets do not have (RSZ-0074). The routed
# check is therefore off during the repair, so that changed nets are
# estimated from placement and all others keep their extracted parasitics.
# Buffer removal is left out: it merges two routed nets, whose routes the
# incremental global router cannot join (GRT-0703).
eco_start_incremental
est::set_parasitics_src placement
rename design_is_routed design_is_routed_checked
proc design_is_routed { args } {
  return 0
}
# The nets that the repair changes are judged by placement estimates, which
# read 7.5 ps of setup and up to 53 ps of slew better than the routed top
# after its first round. ECO_SETUP_MARGIN (ps) and ECO_SLEW_MARGIN (percent)
# leave room for that.
set setup_margin [expr { [env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0 }]
set slew_margin  [expr { [env_var_exists_and_non_empty ECO_SLEW_MARGIN] ? $::env(ECO_SLEW_MARGIN) : 0 }]
puts $report "round on $database, setup margin $setup_margin ps, slew margin $slew_margin%"
if { [info exists partition_clock_pins] } {
  puts $report "hold uncertainty $::env(ECO_PARTITION_HOLD_UNCERTAINTY) ps at [llength $partition_clock_pins] $::env(ECO_PARTITION_MASTER) clock pins"
}
repair_design -slew_margin $slew_margin -cap_margin 0 -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0 -verbose
rename design_is_routed {}
rename design_is_routed_checked design_is_routed
puts $report [format "repair session, corners %s, after   setup %7.1f ps  hold %7.1f ps" \
  $::env(CORNERS) [sta::worst_slack -max] [sta::worst_slack -min]]

eco_finish
